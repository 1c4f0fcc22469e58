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

# Hold margins by stage
# Hold is repaired again on extracted wires after routing, and a buffer put in before then is
# never taken out. Against sign-off on release 1.2's layout (runs/correlation.rst), the tree
# stage read hold at register data near the worst 4.9 ps better with 12.0 ps of spread, and
# scan inputs 7.5 ps worse. The tree stage repairs only misses beyond about twice that spread
# below sign-off's aim of 10 ps.
export TREE_HOLD_MARGIN = -14
export TREE_MEMORY_HOLD_GOAL = 0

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
# No repair on the global routes. There the spine hops from u_station1 into u_station0's egress
# registers read 65 to 83 ps short, and the repair, which sizes the whole top together, swapped
# 2,168 cells and took SLVT from 12% to 29% of the cells. On the routed top the same hops missed
# by 38 ps, and the routed repair mended them with 340 cells (SLVT 12.7%, top-t3).
export SKIP_INCREMENTAL_REPAIR = 1

# Repair on the routed top, before fill
# The routing stage keeps only its own variables, so the hook gets its values under names of its own.
export POST_DETAIL_ROUTE_TCL = $(TOP_REPO_DIR)/tools/routed_repair.tcl
# The repair reads its own extraction, not OpenROAD's, which sign-off reads. On top-u1 it ended
# at +15.9 ps of setup where OpenROAD's extraction gave +3.3 ps on the spine hop into
# u_station2.u_merge.g_gated.main_data[47], so setup is first repaired to sign-off's 10 ps plus
# that 12.6 ps and 2 ps. The early port delays count from the register at the fast corner's
# mean outside u_station0, which gets no reconvergence credit on the ingress paths, as at
# sign-off. Even so the repair's extraction read the ingress hold 11.6 to 12.9 ps better than
# OpenROAD's (top-u3, top-u4), since it reads the spine's clock trunk faster, and the ingress
# setup about as much worse. The ingress paths sit between setup and hold, so the hold repair
# aims at sign-off's 10 ps plus that offset and 2 ps and keeps only 6 ps of setup, which sign-off
# reads about 4 ps better there (top-u6: +10.8 ps). Release 1.2 aimed at 20 and 25 ps.
export ROUTED_HOLD_MARGIN = 25
export ROUTED_SETUP_MARGIN = 25
export ROUTED_KEPT_SETUP_MARGIN = 6
export ROUTED_REFERENCE_AVOID = u_station0.*
export ROUTED_DONT_USE = $(DONT_USE_CELLS)
export ROUTED_RCX_RULES = $(RCX_RULES)
export ROUTED_SDC = $(TOP_REPO_DIR)/constraints/kasai_nc_flow.sdc
export ROUTED_AREA_PER_PERIOD = 20
