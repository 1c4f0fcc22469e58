# neuron_core, settings of the layout flow from the clock tree on
#
# Floorplan and placement read config.mk alone; the later stages read this file, which
# adds their settings, so that a change here does not place the core again.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Corners
# The memories have one typical view, which serves both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 10

# Clock tree
# The memories' clock pins leave the tree while it is built and are then fed from beside
# its leaves. Port budgets follow the tree, so the constraints are read again before repair.
export TREE_DETACHED_MASTERS = fakeram* fakeregfile*
export TREE_MEMORY_GATE = ICGx4_ASAP7_75t_L
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} -max_skew 30
export PRE_CTS_TCL = $(CORE_FLOW_DIR)/scripts/tree_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CORE_FLOW_DIR)/scripts/tree_repair.tcl
export TREE_SDC = $(CORE_REPO_DIR)/constraints/neuron_core_flow.sdc

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(CORE_FLOW_DIR)/scripts/dont_use.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
