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

# Hold margins by stage
# Each stage's hold reading against sign-off's (runs/correlation.rst): at register data near the
# worst, -1.8 ps on average with 9.0 ps of spread after the tree and 0.0 with 5.6 ps after global
# routing. A buffer is never taken out again, so these stages repair only misses beyond twice
# their spread below sign-off's aim of 8 ps, and the routed repair takes the rest.
export TREE_HOLD_MARGIN = -10
export HOLD_SLACK_MARGIN = -3
# A memory input needs 50 ps of hold at every corner, and the memory's clock is moved up its
# branch until its inputs meet this goal on placement estimates.
export TREE_MEMORY_HOLD_GOAL = 10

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

# Repair on the routed core, before fill
# The routing stage keeps only its own variables, so the hook gets its values under names of its own.
export POST_DETAIL_ROUTE_TCL = $(CORE_REPO_DIR)/tools/routed_repair.tcl
# The routed repair reads hold within 0.6 ps of sign-off at registers and scan inputs and 1.9 ps
# better at memory pins, and ends 2.2 to 2.4 ps over its aim, so it aims at sign-off's 8 ps
# (core-s2: +10.5 ps at sign-off, 845 hold buffers; at 10 ps, core-s1b: +12.1 ps, 1,042).
export ROUTED_HOLD_MARGIN = 8
export ROUTED_SETUP_MARGIN = 12
export ROUTED_KEPT_SETUP_MARGIN = 10
export ROUTED_DONT_USE = $(DONT_USE_CELLS)
export ROUTED_RCX_RULES = $(RCX_RULES)
export ROUTED_SDC = $(CORE_REPO_DIR)/constraints/neuron_core_flow.sdc
# No register is passed over as the port reference in the core.
export ROUTED_REFERENCE_AVOID =
