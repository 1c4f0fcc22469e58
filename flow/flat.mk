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

# Parasitics from sign-off's runs of each level
# SS reads the SPEF of sign-off's slow corner (maximum RC) and FF that of its fast corner
# (minimum RC). ASAP7 has one set of extraction rules, so sign-off extracts once and writes the
# same parasitics for both: no spread of RC between the corners is timed, here or at sign-off.
# Its typical corner is not timed flat. A run folder may be a whole run or one of --only slack,
# made after the layout it times.
FLAT_CORE_SIGNOFF ?= $(FLAT_REPO_DIR)/build/signoff/neuron_core
FLAT_TOP_SIGNOFF ?= $(FLAT_REPO_DIR)/build/signoff/kasai_nc
FLAT_CORE_SPEFS := $(FLAT_CORNERS:%=$(FLAT_CORE_SIGNOFF)/parasitics/%.spef)
FLAT_TOP_SPEFS := $(FLAT_CORNERS:%=$(FLAT_TOP_SIGNOFF)/parasitics/%.spef)
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

.PHONY: flat-timing

# Each mode and corner gets a session of its own, because an input delay that has a reference
# pin can't be replaced in a session. A session fails only when a section is left unwritten.
# The report then reads every section of every session, and fails on anything it can't read
# and on any negative slack.
flat-timing:
	@for spef in $(FLAT_CORE_SPEFS) $(FLAT_TOP_SPEFS); do \
	    [ -s $$spef ] || { echo "flat timing: no sign-off parasitics at $$spef"; exit 1; }; \
	done
	@for spef in $(FLAT_CORE_SPEFS); do \
	    [ $$spef -nt $(FLAT_CORE_RESULTS)/6_final.def ] || { echo "flat timing: $$spef is older than the core's layout"; exit 1; }; \
	done
	@for spef in $(FLAT_TOP_SPEFS); do \
	    [ $$spef -nt $(FLAT_TOP_RESULTS)/6_final.def ] || { echo "flat timing: $$spef is older than the top's layout"; exit 1; }; \
	done
	mkdir -p $(FLAT_BUILD)
	rm -rf $(addprefix $(FLAT_BUILD)/,$(FLAT_RUNS)) $(foreach run,$(FLAT_RUNS),$(FLAT_BUILD)/$(run).status)
	printf '%s\n' $(FLAT_RUNS) | xargs -P $(FLAT_JOBS) -I RUN sh -c '\
	    FLAT_MODE=$${0%_*} FLAT_CORNER=$${0#*_} FLAT_OUT=$(FLAT_BUILD)/$$0 FLAT_THREADS=$(FLAT_THREADS) \
	    CORE_RESULTS=$(FLAT_CORE_RESULTS) TOP_RESULTS=$(FLAT_TOP_RESULTS) \
	    CORE_PARASITICS=$(FLAT_CORE_SIGNOFF)/parasitics TOP_PARASITICS=$(FLAT_TOP_SIGNOFF)/parasitics \
	    $(FLAT_STA) -threads $(FLAT_THREADS) -no_splash -exit $(FLAT_FLOW_DIR)/flat_timing.tcl > $(FLAT_BUILD)/$$0.log 2>&1; \
	    echo $$? > $(FLAT_BUILD)/$$0.status' RUN || true
	@failed=0; \
	python3 $(FLAT_FLOW_DIR)/flat_report.py $(FLAT_BUILD) $(FLAT_RUNS) || failed=1; \
	python3 $(FLAT_FLOW_DIR)/bus_layers.py $(FLAT_TOP_RESULTS)/6_final.def $(FLAT_BUILD)/func_SS/segment_nets.txt \
	    100 263.25 50 > $(FLAT_BUILD)/func_SS/segment_layers.txt || failed=1; \
	python3 $(FLAT_FLOW_DIR)/bus_layers.py $(FLAT_TOP_RESULTS)/6_final.def $(FLAT_BUILD)/shift_SS/wire_nets.txt \
	    100 263.25 50 > $(FLAT_BUILD)/shift_SS/wire_layers.txt || failed=1; \
	exit $$failed
