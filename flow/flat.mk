# Flat timing of the routed top with its eight routed cores

FLAT_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLAT_REPO_DIR := $(abspath $(FLAT_FLOW_DIR)/..)
FLAT_BUILD ?= $(FLAT_REPO_DIR)/build/flat
FLAT_CORNERS ?= SS FF
FLAT_MODES ?= func shift
FLAT_THREADS ?= 2
FLAT_JOBS ?= 2
FLAT_STA ?= sta
FLAT_CORE_RESULTS ?= $(FLAT_REPO_DIR)/build/flow/neuron_core/results/asap7/neuron_core/base
FLAT_TOP_RESULTS ?= $(FLAT_REPO_DIR)/build/flow_top/results/asap7/kasai_nc/base
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

.PHONY: flat-timing

# Each mode and corner gets a session of its own, because an input delay that has a reference
# pin can't be replaced in a session. A session fails only when a section is left unwritten.
# The report then reads every section of every session, and fails on anything it can't read
# and on any negative slack.
flat-timing:
	mkdir -p $(FLAT_BUILD)
	rm -rf $(addprefix $(FLAT_BUILD)/,$(FLAT_RUNS)) $(foreach run,$(FLAT_RUNS),$(FLAT_BUILD)/$(run).status)
	printf '%s\n' $(FLAT_RUNS) | xargs -P $(FLAT_JOBS) -I RUN sh -c '\
	    FLAT_MODE=$${0%_*} FLAT_CORNER=$${0#*_} FLAT_OUT=$(FLAT_BUILD)/$$0 FLAT_THREADS=$(FLAT_THREADS) \
	    CORE_RESULTS=$(FLAT_CORE_RESULTS) TOP_RESULTS=$(FLAT_TOP_RESULTS) \
	    $(FLAT_STA) -threads $(FLAT_THREADS) -no_splash -exit $(FLAT_FLOW_DIR)/flat_timing.tcl > $(FLAT_BUILD)/$$0.log 2>&1; \
	    echo $$? > $(FLAT_BUILD)/$$0.status' RUN || true
	@failed=0; \
	python3 $(FLAT_FLOW_DIR)/flat_report.py $(FLAT_BUILD) $(FLAT_RUNS) || failed=1; \
	python3 $(FLAT_FLOW_DIR)/bus_layers.py $(FLAT_TOP_RESULTS)/6_final.def $(FLAT_BUILD)/func_SS/segment_nets.txt \
	    100 262.98 50 > $(FLAT_BUILD)/func_SS/segment_layers.txt || failed=1; \
	exit $$failed
