# kasai_nc, settings of the layout flow from the clock tree on
#
# Floorplan and placement read config.mk alone, with the placed core's views; the later
# stages read this file, which adds their settings and takes the routed core's views
# (TOP_CORE_ROUTED_LEF, TOP_CORE_ROUTED_LIB_SLOW and _FAST, set by flow/top.mk). The abstract
# is the same as the placed core's, so the placed database stands.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Routed cores
export ADDITIONAL_LEFS = $(TOP_CORE_ROUTED_LEF)
export ADDITIONAL_LIBS = $(TOP_CORE_ROUTED_LIB_SLOW)
export ADDITIONAL_GDS = $(TOP_CORE_GDS)
export GDS_ALLOW_EMPTY = fake.*

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_CORE_ROUTED_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_CORE_ROUTED_LIB_FAST)
# Hold is repaired again on extracted wires after routing, with ROUTED_HOLD_MARGIN, and a hold
# buffer put in before then is never taken out. With a margin of 10 ps here the ingress paths
# came out of routing with 29 ps of hold in hand at FF and 8 ps short of setup at SS.
export HOLD_SLACK_MARGIN = 0

# Clock tree
# The cores' views give the insertion delay inside them (max_clock_tree_path), which the tree
# allows for, so that their port registers are clocked with the stations. Port budgets follow
# the tree, so the constraints are read again before repair.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# Without a bound on the way between its cells, the tree ran one 900 um wire up the spine
# (1.9 ns of slew).
export CTS_BUF_DISTANCE = 100
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} -max_skew 30 \
    -distance_between_buffers $(CTS_BUF_DISTANCE)
# The cores' clock pins leave the tree while it is built and are hung on the trunk after.
export TREE_DETACHED_MASTERS = neuron_core
export TREE_DETACHED_CLOCKS = clk
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/scripts/tree_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The builder's own trunk is replaced by the shortest one up the spine after the tree is built,
# and every subtree is delayed to the cores' registers. u_station0 can be set this many
# picoseconds after them at the slow corner; no cluster port reaches a clock gate any more, so
# it is clocked with the rest.
export POST_CTS_TCL = $(TOP_FLOW_DIR)/scripts/spine_trunk.tcl
export TRUNK_STATION_LAG = 0
export TREE_SDC = $(TOP_REPO_DIR)/constraints/kasai_nc_flow.sdc

# Routing
# The hook lies in tools/ because its command is not one of OpenROAD's.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_REPO_DIR)/tools/quiet_nets.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Repair on the routed top, before fill
# The routing stage keeps only its own variables, so the hook gets its values under names of its own.
export POST_DETAIL_ROUTE_TCL = $(TOP_REPO_DIR)/tools/routed_repair.tcl
# Every event input of station 0 reaches its registers through at most two gates, so the hold
# buffers of one port path delay no longer path, and the port paths balance at 15 to 20 ps of
# setup at SS and hold at FF. The repair's hold margin is set near that balance; the routed
# repair reads hold about 10 ps better than sign-off does (20 ps here gave +10.0 ps there).
export ROUTED_HOLD_MARGIN = 25
export ROUTED_SETUP_MARGIN = 20
export ROUTED_KEPT_SETUP_MARGIN = 12
export ROUTED_DONT_USE = $(DONT_USE_CELLS)
export ROUTED_RCX_RULES = $(RCX_RULES)
