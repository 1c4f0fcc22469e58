# Layout flow of kasai_nc, included from the top Makefile
#
# As for the core, each stage is redone when the content of its inputs changes. The cores
# come in as the placed partition's abstract and timing views.

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_REPO_DIR := $(abspath $(TOP_FLOW_DIR)/..)
ifndef CORE_FLOW_DIR
include $(TOP_FLOW_DIR)/flow.mk
endif

TOP_BUILD ?= $(TOP_REPO_DIR)/build/flow_top
TOP_RTL ?= $(sort $(wildcard $(TOP_REPO_DIR)/rtl/top/*.v)) $(sort $(wildcard $(TOP_REPO_DIR)/rtl/common/*.v))
TOP_THREADS := 8
TOP_CONFIG := $(TOP_FLOW_DIR)/kasai_nc/config.mk
TOP_SDC := $(TOP_REPO_DIR)/constraints/kasai_nc_flow.sdc
TOP_RESULTS := $(TOP_BUILD)/results/asap7/kasai_nc/base
TOP_REPORTS := $(TOP_BUILD)/reports/asap7/kasai_nc/base
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_SYNTH_SCRIPT := $(TOOLS_DIR)/synth_kasai_nc.tcl

# Views of the placed core
# CORE_VIEWS may point elsewhere, for example at an abstract made before the core is placed.
CORE_VIEWS ?= $(CORE_RESULTS)
export TOP_CORE_LEF := $(CORE_VIEWS)/neuron_core.lef
export TOP_CORE_LIB_SLOW := $(CORE_VIEWS)/neuron_core_SS.lib

# Views and layout of the routed core, for the clock tree, routing and finish
export TOP_CORE_ROUTED_LEF := $(CORE_ROUTED_VIEWS)/neuron_core.lef
export TOP_CORE_ROUTED_LIB_SLOW := $(CORE_ROUTED_VIEWS)/neuron_core_SS.lib
export TOP_CORE_ROUTED_LIB_FAST := $(CORE_ROUTED_VIEWS)/neuron_core_FF.lib
export TOP_CORE_GDS := $(CORE_RESULTS)/6_final.gds

# Synthesis settings
TOP_SYNTH_ENV := \
    PLATFORM_DIR=$(ASAP7_DIR) \
    DESIGN_NAME=kasai_nc \
    RTL_FILES="$(TOP_RTL)" \
    SYNTH_SDC=$(TOP_SDC) \
    SYNTH_VT="RVT LVT SLVT" \
    SYNTH_BLOCK_LIBS=$(TOP_CORE_LIB_SLOW) \
    SYNTH_BLOCK_LEFS=$(TOP_CORE_LEF) \
    SYNTH_DONT_USE="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*" \
    SYNTH_CLOCK_GATE=ICGx1_ASAP7_75t_R \
    SYNTH_KEEP_MODULES=reset_sync \
    SYNTH_EFFORT=medium \
    SYNTH_THREADS=$(TOP_THREADS) \
    SYNTH_REPORTS=$(TOP_REPORTS) \
    SYNTH_NETLIST=$(TOP_RESULTS)/1_2_yosys.v

# Layout flow
# As for the core, the flow's stage goals run one at a time.
# The clock gates with a DC suffix take about 60 ps of enable setup at SS against about 37 ps for
# the others of their drive, and the ingress paths into u_station0's gates missed setup by 18 ps
# on them, so the top's repairs may not choose them.
TOP_ORFS := $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_BUILD) FLOW_VARIANT=base \
    NUM_CORES=$(TOP_THREADS) OPENROAD_EXE=$(OPENROAD_EXE) \
    DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* ICGx*DC_ASAP7*"

# Stage inputs
TOP_SCRIPTS := $(TOP_FLOW_DIR)/scripts
TOP_SYNTH_INPUTS := $(TOP_RTL) $(TOP_SDC) $(TOP_SYNTH_SCRIPT) $(TOOLS_DIR)/tools.mk $(TOP_CORE_LEF) $(TOP_CORE_LIB_SLOW)
TOP_FLOORPLAN_INPUTS := $(TOP_CONFIG) $(TOP_FLOW_DIR)/top.mk $(addprefix $(TOP_SCRIPTS)/,top_geometry.tcl top_outline.tcl dont_use.tcl scan_common.tcl scan_swap.tcl \
    top_pins.tcl top_macro_place.tcl tapcell.tcl top_pdn.tcl)
TOP_PLACE_INPUTS := $(TOP_CONFIG) $(addprefix $(TOP_SCRIPTS)/,dont_use.tcl scan_common.tcl top_scan_stitch.tcl top_long_nets.tcl) \
    $(TOOLS_DIR)/spine_layers.tcl

# The new checksum goes to a file named after its shell, because sign-off runs several makes
# at once on the same stamps.
define top_content_stamp
$(TOP_STAMPS)/$(1).sha: FORCE_TOP_STAMP
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$; sha256sum $(2) > $$$$new; if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef
$(eval $(call top_content_stamp,synth,$(TOP_SYNTH_INPUTS)))
$(eval $(call top_content_stamp,floorplan,$(TOP_FLOORPLAN_INPUTS)))
$(eval $(call top_content_stamp,place,$(TOP_PLACE_INPUTS)))

# The core's flow makes its views; synthesis of the top waits for them.
$(TOP_STAMPS)/synth.sha: $(TOP_CORE_LEF) $(TOP_CORE_LIB_SLOW)

.PHONY: FORCE_TOP_STAMP synth-top floorplan-top place-top check-top

# Synthesis
# The top has a script of its own, which reads the cores' views as a library cell. The
# setting is private because make would otherwise hand it down to the core's synthesis,
# which is a prerequisite when the core is built from scratch.
synth-top: $(TOP_RESULTS)/1_synth.odb

$(TOP_RESULTS)/1_synth.odb: private SYNTH_SCRIPT_FILE := $(TOP_SYNTH_SCRIPT)
$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth.sha
	mkdir -p $(TOP_RESULTS) $(TOP_REPORTS)
	$(TOP_SYNTH_ENV) $(call synthesize,$(TOP_REPORTS))
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth

# Floorplan: outline from the core's abstract, scan swap, pins, cores and stations, taps and grid
floorplan-top: $(TOP_RESULTS)/2_floorplan.odb

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_STAMPS)/floorplan.sha
	$(TOP_ORFS) do-floorplan

# Placement: scan stitching, global and detailed placement, timing repair
place-top: $(TOP_CORE_LEF) $(TOP_CORE_LIB_SLOW) $(TOP_RESULTS)/3_placed.png

$(TOP_RESULTS)/3_6_place_repair_timing.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_STAMPS)/place.sha
	$(TOP_ORFS) do-place do-3_6_place_repair_timing

$(TOP_RESULTS)/3_placed.def $(TOP_RESULTS)/3_placed.v &: $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_SCRIPTS)/top_placed_views.tcl
	RESULTS_DIR=$(TOP_RESULTS) REPORTS_DIR=$(TOP_REPORTS) \
	    $(call pnr_script,$(TOP_SCRIPTS)/top_placed_views.tcl) > $(TOP_REPORTS)/3_placed_views.log 2>&1

$(TOP_RESULTS)/3_placed.png: $(TOP_RESULTS)/3_placed.def $(TOP_SCRIPTS)/top_picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PICTURE=$@ \
	    openroad -exit -no_splash $(TOP_SCRIPTS)/top_picture.tcl > $(TOP_REPORTS)/3_picture.log 2>&1

# Floorplan and scan targets on the placed top
check-top: $(TOP_RESULTS)/3_placed.def
	LAYOUT_DEF=$< NETLIST=$(TOP_RESULTS)/1_2_yosys.v FLOW_CONFIG=$(TOP_CONFIG) \
	    openroad -exit -no_splash $(TOP_FLOW_DIR)/check_top_layout.tcl

# Clock tree, routing and finish
# These stages read route.mk, which adds their settings to config.mk and takes the routed core.
TOP_ROUTE_CONFIG := $(TOP_FLOW_DIR)/kasai_nc/route.mk
TOP_ORFS_ROUTE := $(TOP_ORFS) DESIGN_CONFIG=$(TOP_ROUTE_CONFIG)
TOP_ROUTED_CORE := $(TOP_CORE_ROUTED_LEF) $(TOP_CORE_ROUTED_LIB_SLOW) $(TOP_CORE_ROUTED_LIB_FAST)
TOP_CTS_INPUTS := $(TOP_CONFIG) $(TOP_ROUTE_CONFIG) $(TOP_SDC) $(TOP_ROUTED_CORE) \
    $(addprefix $(TOP_SCRIPTS)/,dont_use.tcl top_geometry.tcl tree_prepare.tcl spine_trunk.tcl tree_repair.tcl)
TOP_ROUTE_INPUTS := $(TOP_CONFIG) $(TOP_ROUTE_CONFIG) $(TOP_SCRIPTS)/dont_use.tcl \
    $(TOOLS_DIR)/quiet_nets.tcl $(TOOLS_DIR)/routed_repair.tcl
$(eval $(call top_content_stamp,cts,$(TOP_CTS_INPUTS)))
$(eval $(call top_content_stamp,route,$(TOP_ROUTE_INPUTS)))
$(eval $(call top_content_stamp,final,$(TOP_CONFIG) $(TOP_ROUTE_CONFIG) $(TOP_SCRIPTS)/top_supply_rc.tcl $(TOP_CORE_GDS)))

# The routed core's views come from its own stages.
$(TOP_STAMPS)/cts.sha: $(TOP_ROUTED_CORE)
$(TOP_STAMPS)/final.sha: $(TOP_CORE_GDS)

.PHONY: cts-top grt-top route-top final-top

# The flow's tree stage reads 3_place.odb, so the repaired placement takes its place.
cts-top: $(TOP_RESULTS)/4_cts.odb

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_STAMPS)/cts.sha
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS_ROUTE) do-cts

grt-top: $(TOP_RESULTS)/5_1_grt.odb

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_STAMPS)/route.sha
	$(TOP_ORFS_ROUTE) do-5_1_grt

route-top: $(TOP_RESULTS)/5_route.odb

# The routed repair picks the register that the port budgets count from again on the extracted
# layout before it repairs.
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb $(TOP_STAMPS)/route.sha
	$(TOP_ORFS_ROUTE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

final-top: $(TOP_RESULTS)/6_final.gds

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb $(TOP_STAMPS)/final.sha
	$(TOP_ORFS_ROUTE) do-finish
	$(TOP_ORFS_ROUTE) do-gds

# Last reading of the routed top: each mode and corner in a session of its own, on OpenROAD's
# extraction, with the routed core's view of that corner
TOP_TIMING := $(TOP_BUILD)/timing
TOP_TIMING_FILES := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(TOP_TIMING)/$(mode)_$(corner).tsv))

.PHONY: timing-top

timing-top: $(TOP_TIMING_FILES)

$(TOP_TIMING_FILES) &: $(TOP_RESULTS)/6_final.gds $(CORE_ROUTED_VIEW_FILES) \
        $(addprefix $(TOP_SCRIPTS)/,routed_timing.tcl routed_extract.tcl via_resistance.tcl) $(foreach mode,$(TIMING_MODES),$(TOP_REPO_DIR)/constraints/kasai_nc_$(mode).sdc)
	rm -rf $(TOP_TIMING) && mkdir -p $(TOP_TIMING)
	EXTRACT_BLOCK_LEFS=$(TOP_CORE_ROUTED_LEF) EXTRACT_DEF=$(TOP_RESULTS)/6_final.def \
	    EXTRACT_SPEF=$(TOP_TIMING)/6_final.spef openroad -exit -no_splash $(TOP_SCRIPTS)/routed_extract.tcl \
	    > $(TOP_TIMING)/extract.log 2>&1
	for mode in $(TIMING_MODES); do for corner in $(TIMING_CORNERS); do \
	    TIMING_DB=$(TOP_RESULTS)/6_final.odb TIMING_SPEF=$(TOP_TIMING)/6_final.spef TIMING_LIBS=$(TOP_TIMING)/lib \
	    TIMING_BLOCK_LIBS=$(CORE_ROUTED_VIEWS)/neuron_core_$$corner.lib \
	    TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_SDC=$(TOP_REPO_DIR)/constraints/kasai_nc_$$mode.sdc \
	    TIMING_OUT=$(TOP_TIMING)/$${mode}_$$corner.tsv \
	    $(call pnr_script,$(TOP_SCRIPTS)/routed_timing.tcl) > $(TOP_TIMING)/$${mode}_$$corner.log 2>&1 || exit 1; \
	done; done
