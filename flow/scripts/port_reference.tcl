# Port reference of the top, picked again on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
extract_parasitics -ext_model_file $::env(RCX_RULES)

# The budgets of clk's ports count from the register at the mean clock arrival. The flow picks it
# once after the tree, on placement estimates, and writes it into every later stage's constraints.
# On a routed top that register lay 27 ps before the mean, so the repair after routing saw the
# ingress paths 31 ps better in setup and worse in hold than sign-off, and filled them with hold
# buffers. Picked on the global routes, the register lay 15 ps after the mean. So the routing stage
# runs twice: this script picks the register on the first, unrepaired routes, and the second run,
# whose routes are the same, repairs against it.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set side [at_mean_arrival clk]
set index [lsearch -exact $side -reference_pin]
if {$index < 0} {
    utl::error FLW 30 "No reference pin for clk: $side"
}
set picked [get_full_name [lindex $side [expr {$index + 1}]]]

set sdc_file $::env(RESULTS_DIR)/5_1_grt.sdc
set stream [open $sdc_file]
set lines [split [read $stream] "\n"]
close $stream
set before ""
set changed 0
set written {}
foreach line $lines {
    if {[regexp -- {-clock \[get_clocks \{clk\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line match pin]} {
        set before $pin
        set line [string map [list "\{$pin\}" "\{$picked\}"] $line]
        incr changed
    }
    lappend written $line
}
if {$changed == 0} {
    utl::error FLW 31 "No port delay of clk with a reference pin in $sdc_file"
}
set stream [open $sdc_file w]
puts -nonewline $stream [join $written "\n"]
close $stream
puts "Port reference of clk: $picked (was $before), in $changed constraints"
