# Hook after global placement: long nets of the top go on the spine's layers
#
# The spine buses and other long hops are planned on M6 and M7. laypnr keeps a net to the layers
# that set_net_routing gives it in estimates, repairs and routing, and buffers added later take
# them over.

source $::env(TOP_FLOW_SCRIPTS)/top_long_nets.tcl

set nets [long_nets $::env(SPINE_LAYER_MIN_SPAN)]
set_net_routing -layers $::env(SPINE_LAYERS) [get_nets $nets]
puts "Spine layers $::env(SPINE_LAYERS): [llength $nets] nets longer than $::env(SPINE_LAYER_MIN_SPAN) um"
