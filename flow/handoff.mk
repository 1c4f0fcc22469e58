# Hand-off views of both levels

HANDOFF_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
HANDOFF_REPO_DIR := $(abspath $(HANDOFF_FLOW_DIR)/..)
HANDOFF_BUILD ?= $(HANDOFF_REPO_DIR)/build/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_THREADS ?= 2

# Layouts, views and parasitics
# The layouts are read where the flow left them and nothing here rebuilds them, so the layouts,
# the routed core's views and both levels' sign-off runs must be made first. The parasitics are
# sign-off's, one SPEF for each of its corners, as flat timing reads them.
HANDOFF_CORE_RESULTS ?= $(CORE_RESULTS)
HANDOFF_CORE_VIEWS ?= $(CORE_ROUTED_VIEWS)
HANDOFF_TOP_RESULTS ?= $(TOP_RESULTS)
HANDOFF_CORE_SIGNOFF ?= $(FLAT_CORE_SIGNOFF)
HANDOFF_TOP_SIGNOFF ?= $(FLAT_TOP_SIGNOFF)
HANDOFF_FLAT ?= $(FLAT_BUILD)
HANDOFF_CORE := $(HANDOFF_BUILD)/neuron_core
HANDOFF_TOP := $(HANDOFF_BUILD)/kasai_nc

# Flat timing counts the constraints' driving cell at clk and at the data pins, which the views
# leave out: about 9 ps at clk and 7 to 13 ps at a data pin at SS. Setup sees the difference
# of the two and clock-to-output the clock's alone, so 12 ps holds both with the tables'
# interpolation on top.
HANDOFF_TOLERANCE ?= 12

.PHONY: handoff handoff-views handoff-core handoff-top handoff-check handoff-damaged

handoff: handoff-views
	$(MAKE) --no-print-directory handoff-check

handoff-views: handoff-core handoff-top

# The core: its routed views as the top's layout read them
handoff-core:
	@for file in $(HANDOFF_CORE_RESULTS)/6_final.gds $(HANDOFF_CORE_RESULTS)/6_final.v $(HANDOFF_CORE_VIEWS)/neuron_core.lef \
	    $(HANDOFF_CORNERS:%=$(HANDOFF_CORE_VIEWS)/neuron_core_%.lib) $(HANDOFF_CORNERS:%=$(HANDOFF_CORE_SIGNOFF)/parasitics/%.spef); do \
	    [ -s $$file ] || { echo "hand-off: $$file is missing"; exit 1; }; \
	done
	rm -rf $(HANDOFF_CORE)
	mkdir -p $(HANDOFF_CORE)
	cp $(HANDOFF_CORE_RESULTS)/6_final.gds $(HANDOFF_CORE)/neuron_core.gds
	cp $(HANDOFF_CORE_RESULTS)/6_final.v $(HANDOFF_CORE)/neuron_core.v
	cp $(HANDOFF_CORE_VIEWS)/neuron_core.lef $(HANDOFF_CORE_VIEWS)/neuron_core_*.lib $(HANDOFF_CORE)/
	for corner in $(HANDOFF_CORNERS); do \
	    cp $(HANDOFF_CORE_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF_CORE)/neuron_core_$$corner.spef || exit 1; \
	done
	for mode in $(HANDOFF_MODES); do \
	    cp $(HANDOFF_REPO_DIR)/constraints/neuron_core_$$mode.sdc $(HANDOFF_CORE)/ || exit 1; \
	done

# The top: its abstract and one timing view for each corner, each in a session of its own
handoff-top:
	@for file in $(HANDOFF_TOP_RESULTS)/6_final.gds $(HANDOFF_TOP_RESULTS)/6_final.v $(HANDOFF_TOP_RESULTS)/6_final.odb \
	    $(HANDOFF_CORNERS:%=$(HANDOFF_CORE_VIEWS)/neuron_core_%.lib) $(HANDOFF_CORNERS:%=$(HANDOFF_TOP_SIGNOFF)/parasitics/%.spef); do \
	    [ -s $$file ] || { echo "hand-off: $$file is missing"; exit 1; }; \
	done
	rm -rf $(HANDOFF_TOP)
	mkdir -p $(HANDOFF_TOP)
	cp $(HANDOFF_TOP_RESULTS)/6_final.gds $(HANDOFF_TOP)/kasai_nc.gds
	cp $(HANDOFF_TOP_RESULTS)/6_final.v $(HANDOFF_TOP)/kasai_nc.v
	for corner in $(HANDOFF_CORNERS); do \
	    cp $(HANDOFF_TOP_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF_TOP)/kasai_nc_$$corner.spef || exit 1; \
	done
	for mode in $(HANDOFF_MODES); do \
	    cp $(HANDOFF_REPO_DIR)/constraints/kasai_nc_$$mode.sdc $(HANDOFF_TOP)/ || exit 1; \
	done
	mkdir -p $(HANDOFF_BUILD)/logs
	for corner in $(HANDOFF_CORNERS); do \
	    RESULTS_DIR=$(HANDOFF_TOP_RESULTS) VIEWS_DIR=$(HANDOFF_TOP) VIEW_CORNER=$$corner \
	    VIEW_SDC=$(HANDOFF_REPO_DIR)/constraints/kasai_nc_flow.sdc CORE_VIEWS=$(HANDOFF_CORE_VIEWS) \
	    VIEW_SPEF=$(HANDOFF_TOP)/kasai_nc_$$corner.spef VIEW_THREADS=$(HANDOFF_THREADS) \
	    $(call pnr_script,$(HANDOFF_FLOW_DIR)/scripts/top_views.tcl) > $(HANDOFF_BUILD)/logs/top_views_$$corner.log 2>&1 || exit 1; \
	done
	rm $(HANDOFF_TOP)/kasai_nc_views.sdc

# Each level's views read back once for each mode, and the top's south-edge ports against flat timing
# $(1): level, $(2): views, $(3): options of the judgement
handoff_check = \
	rm -rf $(2)/../check/$(1); mkdir -p $(2)/../check/$(1); \
	klayout -b -rd gds=$(2)/$(1).gds -rd out=$(2)/../check/$(1)/gds.txt -r $(HANDOFF_FLOW_DIR)/handoff_gds.py \
	    > $(2)/../check/$(1)/gds.log 2>&1; \
	for mode in $(HANDOFF_MODES); do \
	    mkdir -p $(2)/../check/$(1)/$$mode; \
	    HANDOFF_LEVEL=$(1) HANDOFF_MODE=$$mode HANDOFF_VIEWS=$(2) HANDOFF_OUT=$(2)/../check/$(1)/$$mode HANDOFF_CORE_VIEWS=$(HANDOFF_CORE) \
	        openroad -threads $(HANDOFF_THREADS) -exit -no_splash $(HANDOFF_FLOW_DIR)/handoff_check.tcl > $(2)/../check/$(1)/$$mode/session.log 2>&1; \
	    echo $$? > $(2)/../check/$(1)/$$mode/session.status; \
	done; \
	python3 $(HANDOFF_FLOW_DIR)/handoff_check.py $(1) $(2) $(2)/../check/$(1) $(3)

handoff-check:
	@failed=0; \
	$(call handoff_check,neuron_core,$(HANDOFF_CORE),) || failed=1; \
	$(call handoff_check,kasai_nc,$(HANDOFF_TOP),--flat $(HANDOFF_FLAT) --tolerance $(HANDOFF_TOLERANCE) \
	    --table $(HANDOFF_BUILD)/south_ports.txt) || failed=1; \
	exit $$failed

# The check on damaged copies of the top's views, which it must fail
HANDOFF_DAMAGED := $(HANDOFF_REPO_DIR)/build/handoff_damaged

handoff-damaged:
	@failed=0; \
	for damage in arc port corner; do \
	    rm -rf $(HANDOFF_DAMAGED)/$$damage; mkdir -p $(HANDOFF_DAMAGED)/$$damage; \
	    cp -a $(HANDOFF_TOP) $(HANDOFF_DAMAGED)/$$damage/kasai_nc; \
	    corner=SS; [ $$damage = corner ] && corner=FF; \
	    python3 $(HANDOFF_FLOW_DIR)/handoff_damage.py $$damage $(HANDOFF_TOP)/kasai_nc_SS.lib $(HANDOFF_DAMAGED)/$$damage/kasai_nc/kasai_nc_$$corner.lib || exit 1; \
	    echo "damaged view: $$damage"; \
	    ( $(call handoff_check,kasai_nc,$(HANDOFF_DAMAGED)/$$damage/kasai_nc,--flat $(HANDOFF_FLAT) --tolerance $(HANDOFF_TOLERANCE) \
	        --table $(HANDOFF_DAMAGED)/$$damage/south_ports.txt) ) \
	        > $(HANDOFF_DAMAGED)/$$damage/check.log 2>&1; \
	    status=$$?; \
	    grep "^hand-off" $(HANDOFF_DAMAGED)/$$damage/check.log; \
	    echo "check exit status $$status"; \
	    [ $$status -ne 0 ] || failed=1; \
	done; \
	exit $$failed
