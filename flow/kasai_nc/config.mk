# kasai_nc, settings of the layout flow by stage

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_REPO_DIR := $(abspath $(TOP_FLOW_DIR)/..)

# Design and platform
export DESIGN_NAME = kasai_nc
export DESIGN_NICKNAME = kasai_nc
export PLATFORM = asap7
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export SDC_FILE = $(TOP_REPO_DIR)/constraints/kasai_nc_flow.sdc

# Hardened cores
# The abstract and the slow view come from the placed core (TOP_CORE_LEF and TOP_CORE_LIB_SLOW,
# set by flow/top.mk). The view is written without the tree, so the top's tree must later be
# balanced against the insertion delay that the routed core's views give at its clk pin.
export ADDITIONAL_LEFS = $(TOP_CORE_LEF)
export ADDITIONAL_LIBS = $(TOP_CORE_LIB_SLOW)

# Synthesis is run before the flow; its netlist is 1_2_yosys.v
export SYNTH_NETLIST_FILES = $(RESULTS_DIR)/1_2_yosys.v

# Floorplan
# The strip is two cores and the spine wide; its height is the south band, four pairs and
# three channels, all taken from the core's abstract.
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/scripts/top_outline.tcl
export SPINE_WIDTH = 30.0
export PAIR_CHANNEL = 10.0
export SOUTH_BAND = 20.0
export STRIP_MARGIN = 0.3
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/scripts/scan_swap.tcl
export IO_CONSTRAINTS = $(TOP_FLOW_DIR)/scripts/top_pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export REMOVE_ABC_BUFFERS = 0

# Cores, stations, taps and grid
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/scripts/top_macro_place.tcl
export MACRO_PLACE_HALO = 1 1
export STATION_HEIGHT = 80.0
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export TAPCELL_TCL = $(TOP_FLOW_DIR)/scripts/tapcell.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/scripts/top_pdn.tcl

# Routing layers
# M8 and M9 carry only the supply.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/scripts/top_supply_rc.tcl

# Placement
# Chain 16 holds the top's own flops on the core clock and chain 17 those on the ring clock.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/scripts/top_scan_stitch.tcl
export SCAN_CHAINS = clk 16 ring_clk 17
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(TOP_FLOW_DIR)/scripts/dont_use.tcl

# Long nets
# Nets that span more than this after global placement take the spine's layers, in estimates,
# repairs and routing. The hook lies in tools/ because its command is not one of OpenROAD's.
export TOP_FLOW_SCRIPTS = $(TOP_FLOW_DIR)/scripts
export POST_GLOBAL_PLACE_TCL = $(TOP_REPO_DIR)/tools/spine_layers.tcl
export SPINE_LAYERS = M6-M7
export SPINE_LAYER_MIN_SPAN = 50.0
