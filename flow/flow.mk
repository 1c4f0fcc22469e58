# Layout flow of neuron_core, included from the top Makefile
#
# Each stage is redone when the content of its inputs changes: the stamps below are
# rewritten only when a checksum of the inputs moves.

CORE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CORE_REPO_DIR := $(abspath $(CORE_FLOW_DIR)/..)
include $(CORE_REPO_DIR)/tools/tools.mk

CORE_BUILD ?= $(CORE_REPO_DIR)/build/flow/neuron_core
CORE_RTL ?= $(sort $(wildcard $(CORE_REPO_DIR)/rtl/core/*.v)) $(sort $(wildcard $(CORE_REPO_DIR)/rtl/common/*.v))
CORE_THREADS := 8
CORE_CONFIG := $(CORE_FLOW_DIR)/neuron_core/config.mk
CORE_SDC := $(CORE_REPO_DIR)/constraints/neuron_core_flow.sdc
CORE_RESULTS := $(CORE_BUILD)/results/asap7/neuron_core/base
CORE_REPORTS := $(CORE_BUILD)/reports/asap7/neuron_core/base
CORE_STAMPS := $(CORE_BUILD)/stamps
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7

# Synthesis settings
# Scan flops and DFFHQx4 are barred in synthesis; the scan swap brings the scan flops in.
CORE_MACROS := fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeram7_128x64
CORE_SYNTH_ENV := \
    PLATFORM_DIR=$(ASAP7_DIR) \
    DESIGN_NAME=neuron_core \
    RTL_FILES="$(CORE_RTL)" \
    SYNTH_SDC=$(CORE_SDC) \
    SYNTH_VT="RVT LVT SLVT" \
    SYNTH_MACROS="$(CORE_MACROS)" \
    SYNTH_DONT_USE="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*" \
    SYNTH_CLOCK_GATE=ICGx1_ASAP7_75t_R \
    SYNTH_KEEP_MODULES="reset_sync sync_bit" \
    SYNTH_EFFORT=medium \
    SYNTH_THREADS=$(CORE_THREADS) \
    SYNTH_REPORTS=$(CORE_REPORTS) \
    SYNTH_NETLIST=$(CORE_RESULTS)/1_2_yosys.v

# Layout flow
# The platform's list bars every scan flop and clock gate; the layout gets them back and
# bars DFFHQx4, which has no scan twin. The flow's stage goals must run in order, so its
# make gets one job even when this make has several.
CORE_ORFS := $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(CORE_CONFIG) WORK_HOME=$(CORE_BUILD) FLOW_VARIANT=base \
    NUM_CORES=$(CORE_THREADS) OPENROAD_EXE=$(OPENROAD_EXE) \
    DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*"

# Stage inputs
CORE_SYNTH_INPUTS := $(CORE_RTL) $(CORE_SDC) $(SYNTH_SCRIPT_FILE) $(TOOLS_DIR)/tools.mk
CORE_FLOORPLAN_INPUTS := $(CORE_CONFIG) $(addprefix $(CORE_FLOW_DIR)/scripts/,outline.tcl dont_use.tcl scan_common.tcl scan_swap.tcl \
    pins.tcl macro_place.tcl tapcell.tcl pdn.tcl)
CORE_PLACE_INPUTS := $(CORE_CONFIG) $(addprefix $(CORE_FLOW_DIR)/scripts/,dont_use.tcl scan_stitch.tcl port_ties.tcl)

# The new checksum goes to a file named after its shell, because sign-off runs several makes
# at once on the same stamps.
define content_stamp
$(CORE_STAMPS)/$(1).sha: FORCE_CORE_STAMP
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$; sha256sum $(2) > $$$$new; if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef
$(eval $(call content_stamp,synth,$(CORE_SYNTH_INPUTS)))
$(eval $(call content_stamp,floorplan,$(CORE_FLOORPLAN_INPUTS)))
$(eval $(call content_stamp,place,$(CORE_PLACE_INPUTS)))

.PHONY: FORCE_CORE_STAMP synth-core floorplan-core place-core views-core check-core

# Synthesis
synth-core: $(CORE_RESULTS)/1_synth.odb

$(CORE_RESULTS)/1_synth.odb: $(CORE_STAMPS)/synth.sha
	mkdir -p $(CORE_RESULTS) $(CORE_REPORTS)
	$(CORE_SYNTH_ENV) $(call synthesize,$(CORE_REPORTS))
	cp $(CORE_SDC) $(CORE_RESULTS)/1_2_yosys.sdc
	$(CORE_ORFS) do-1_synth

# Floorplan: outline, scan swap, pins, macros, taps and grid
floorplan-core: $(CORE_RESULTS)/2_floorplan.odb

$(CORE_RESULTS)/2_floorplan.odb: $(CORE_RESULTS)/1_synth.odb $(CORE_STAMPS)/floorplan.sha
	$(CORE_ORFS) do-floorplan

# Placement: scan stitching, global and detailed placement, timing repair
place-core: $(CORE_RESULTS)/3_placed.png

$(CORE_RESULTS)/3_6_place_repair_timing.odb: $(CORE_RESULTS)/2_floorplan.odb $(CORE_STAMPS)/place.sha
	$(CORE_ORFS) do-place do-3_6_place_repair_timing

# The DEF, the netlist and the flow's timing come first, then each mode's timing at the slow corner.
$(CORE_RESULTS)/3_placed.def $(CORE_RESULTS)/3_placed.v &: $(CORE_RESULTS)/3_6_place_repair_timing.odb $(CORE_FLOW_DIR)/scripts/placed_views.tcl
	for mode in flow func shift; do \
	    RESULTS_DIR=$(CORE_RESULTS) REPORTS_DIR=$(CORE_REPORTS) TIMING_MODE=$$mode \
	    MODE_SDC=$(CORE_REPO_DIR)/constraints/neuron_core_$$mode.sdc \
	    $(call pnr_script,$(CORE_FLOW_DIR)/scripts/placed_views.tcl) > $(CORE_REPORTS)/3_placed_views_$$mode.log 2>&1 || exit 1; \
	done

$(CORE_RESULTS)/3_placed.png: $(CORE_RESULTS)/3_placed.def $(CORE_FLOW_DIR)/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PICTURE=$@ \
	    openroad -exit -no_splash $(CORE_FLOW_DIR)/scripts/picture.tcl > $(CORE_REPORTS)/3_picture.log 2>&1

# Views of the placed core for the top
# Each corner gets a session of its own: with several corners loaded, the fast view took the
# slow corner's clock-to-output.
CORE_VIEW_CORNERS := SS TT FF
CORE_VIEW_FILES := $(CORE_RESULTS)/neuron_core.lef $(foreach corner,$(CORE_VIEW_CORNERS),$(CORE_RESULTS)/neuron_core_$(corner).lib)

views-core: $(CORE_VIEW_FILES)

$(CORE_VIEW_FILES) &: $(CORE_RESULTS)/3_6_place_repair_timing.odb $(CORE_SDC) $(CORE_FLOW_DIR)/scripts/core_views.tcl
	for corner in $(CORE_VIEW_CORNERS); do \
	    RESULTS_DIR=$(CORE_RESULTS) VIEW_CORNER=$$corner VIEW_SDC=$(CORE_SDC) \
	    $(call pnr_script,$(CORE_FLOW_DIR)/scripts/core_views.tcl) > $(CORE_REPORTS)/3_views_$$corner.log 2>&1 || exit 1; \
	done

# Floorplan and scan targets on the placed design
check-core: $(CORE_RESULTS)/3_placed.def
	LAYOUT_DEF=$< NETLIST=$(CORE_RESULTS)/1_2_yosys.v FLOW_CONFIG=$(CORE_CONFIG) \
	    openroad -exit -no_splash $(CORE_FLOW_DIR)/check_layout.tcl

# Clock tree, routing and finish
# These stages read route.mk, which adds their settings to config.mk.
CORE_ROUTE_CONFIG := $(CORE_FLOW_DIR)/neuron_core/route.mk
CORE_ORFS_ROUTE := $(CORE_ORFS) DESIGN_CONFIG=$(CORE_ROUTE_CONFIG)
CORE_CTS_INPUTS := $(CORE_CONFIG) $(CORE_ROUTE_CONFIG) $(CORE_SDC) \
    $(addprefix $(CORE_FLOW_DIR)/scripts/,dont_use.tcl tree_prepare.tcl tree_repair.tcl)
CORE_ROUTE_INPUTS := $(CORE_CONFIG) $(CORE_ROUTE_CONFIG) $(CORE_FLOW_DIR)/scripts/dont_use.tcl $(TOOLS_DIR)/routed_repair.tcl
$(eval $(call content_stamp,cts,$(CORE_CTS_INPUTS)))
$(eval $(call content_stamp,route,$(CORE_ROUTE_INPUTS)))
$(eval $(call content_stamp,final,$(CORE_CONFIG) $(CORE_ROUTE_CONFIG)))

.PHONY: cts-core grt-core route-core final-core views-routed-core

# The flow's tree stage reads 3_place.odb, so the repaired placement takes its place.
cts-core: $(CORE_RESULTS)/4_cts.odb

$(CORE_RESULTS)/4_cts.odb: $(CORE_RESULTS)/3_6_place_repair_timing.odb $(CORE_STAMPS)/cts.sha
	cp $(CORE_RESULTS)/3_6_place_repair_timing.odb $(CORE_RESULTS)/3_place.odb
	$(CORE_ORFS_ROUTE) do-cts

# Global routing, with its repairs and antenna repair, comes apart from detailed routing,
# so that its overflow and timing can be judged first.
grt-core: $(CORE_RESULTS)/5_1_grt.odb

$(CORE_RESULTS)/5_1_grt.odb: $(CORE_RESULTS)/4_cts.odb $(CORE_STAMPS)/route.sha
	$(CORE_ORFS_ROUTE) do-5_1_grt

route-core: $(CORE_RESULTS)/5_route.odb

$(CORE_RESULTS)/5_route.odb: $(CORE_RESULTS)/5_1_grt.odb $(CORE_STAMPS)/route.sha
	$(CORE_ORFS_ROUTE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Fill, final report with the DEF and netlist, and the GDS merged by KLayout
final-core: $(CORE_RESULTS)/6_final.gds

$(CORE_RESULTS)/6_final.gds: $(CORE_RESULTS)/5_route.odb $(CORE_STAMPS)/final.sha
	$(CORE_ORFS_ROUTE) do-finish
	$(CORE_ORFS_ROUTE) do-gds

# Views of the routed core for the top's clock tree, routing and finish, one session a corner
CORE_ROUTED_VIEWS := $(CORE_BUILD)/views
CORE_ROUTED_VIEW_FILES := $(CORE_ROUTED_VIEWS)/neuron_core.lef \
    $(foreach corner,$(CORE_VIEW_CORNERS),$(CORE_ROUTED_VIEWS)/neuron_core_$(corner).lib)

views-routed-core: $(CORE_ROUTED_VIEW_FILES)

$(CORE_ROUTED_VIEW_FILES) &: $(CORE_RESULTS)/6_final.gds $(CORE_SDC) $(CORE_FLOW_DIR)/scripts/routed_views.tcl
	mkdir -p $(CORE_ROUTED_VIEWS)
	for corner in $(CORE_VIEW_CORNERS); do \
	    RESULTS_DIR=$(CORE_RESULTS) VIEWS_DIR=$(CORE_ROUTED_VIEWS) VIEW_CORNER=$$corner VIEW_SDC=$(CORE_SDC) \
	    $(call pnr_script,$(CORE_FLOW_DIR)/scripts/routed_views.tcl) > $(CORE_REPORTS)/6_views_$$corner.log 2>&1 || exit 1; \
	done

# Last reading of the routed core: each mode and corner in a session of its own, on OpenROAD's
# extraction, as sign-off reads it
TIMING_MODES := func shift
TIMING_CORNERS := SS TT FF
CORE_TIMING := $(CORE_BUILD)/timing
CORE_TIMING_FILES := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(CORE_TIMING)/$(mode)_$(corner).tsv))

.PHONY: timing-core

timing-core: $(CORE_TIMING_FILES)

$(CORE_TIMING_FILES) &: $(CORE_RESULTS)/6_final.gds $(addprefix $(CORE_FLOW_DIR)/scripts/,routed_timing.tcl routed_extract.tcl via_resistance.tcl) \
        $(foreach mode,$(TIMING_MODES),$(CORE_REPO_DIR)/constraints/neuron_core_$(mode).sdc)
	rm -rf $(CORE_TIMING) && mkdir -p $(CORE_TIMING)
	EXTRACT_BLOCK_LEFS="$(foreach macro,$(CORE_MACROS),$(ASAP7_DIR)/lef/$(macro).lef)" EXTRACT_DEF=$(CORE_RESULTS)/6_final.def \
	    EXTRACT_SPEF=$(CORE_TIMING)/6_final.spef openroad -exit -no_splash $(CORE_FLOW_DIR)/scripts/routed_extract.tcl \
	    > $(CORE_TIMING)/extract.log 2>&1
	for mode in $(TIMING_MODES); do for corner in $(TIMING_CORNERS); do \
	    TIMING_DB=$(CORE_RESULTS)/6_final.odb TIMING_SPEF=$(CORE_TIMING)/6_final.spef TIMING_LIBS=$(CORE_TIMING)/lib \
	    TIMING_BLOCK_LIBS="$(foreach macro,$(CORE_MACROS),$(ASAP7_DIR)/lib/NLDM/$(macro).lib)" \
	    TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_SDC=$(CORE_REPO_DIR)/constraints/neuron_core_$$mode.sdc \
	    TIMING_OUT=$(CORE_TIMING)/$${mode}_$$corner.tsv \
	    $(call pnr_script,$(CORE_FLOW_DIR)/scripts/routed_timing.tcl) > $(CORE_TIMING)/$${mode}_$$corner.log 2>&1 || exit 1; \
	done; done
