# neuron_core, settings of the layout flow by stage

CORE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CORE_REPO_DIR := $(abspath $(CORE_FLOW_DIR)/..)
CORE_MACROS := fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeram7_128x64

# Design and platform
export DESIGN_NAME = neuron_core
export DESIGN_NICKNAME = neuron_core
export PLATFORM = asap7
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(foreach macro,$(CORE_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(CORE_MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
export SDC_FILE = $(CORE_REPO_DIR)/constraints/neuron_core_flow.sdc
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
# The outline follows the synthesized area, at the planned utilization and width.
export PRE_FLOORPLAN_TCL = $(CORE_FLOW_DIR)/scripts/outline.tcl
export OUTLINE_UTILIZATION = 0.60
export OUTLINE_DIE_WIDTH = 100.0
export OUTLINE_MARGIN = 1.08
export POST_FLOORPLAN_TCL = $(CORE_FLOW_DIR)/scripts/scan_swap.tcl
export IO_CONSTRAINTS = $(CORE_FLOW_DIR)/scripts/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export REMOVE_ABC_BUFFERS = 0

# Macros, taps and grid
export MACRO_PLACEMENT_TCL = $(CORE_FLOW_DIR)/scripts/macro_place.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export SYNAPSE_CHANNEL = 10.0
export SYNAPSE_GAP = 2.16
export BANK_CORRIDOR = 10.8
export CROSSBAR_CHANNEL = 22.0
export LOOKUP_CHANNEL = 10.0
export TAPCELL_TCL = $(CORE_FLOW_DIR)/scripts/tapcell.tcl
export PDN_TCL = $(CORE_FLOW_DIR)/scripts/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CORE_FLOW_DIR)/scripts/scan_stitch.tcl
# Timing-driven placement removes the buffers in front of the constant outputs, which then
# share one tie net; the hook gives each port a tie of its own.
export POST_GLOBAL_PLACE_TCL = $(CORE_FLOW_DIR)/scripts/port_ties.tcl
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(CORE_FLOW_DIR)/scripts/dont_use.tcl
