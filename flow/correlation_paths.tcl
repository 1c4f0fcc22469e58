# Paths of chosen endpoints as a sign-off run reads them, for the correlation record
#
# Run by openroad with SIGNOFF_RUN, TIMING_MODE, TIMING_CORNER, MODE_SDC and CORRELATION_PATHS
# (lines of check and endpoint pin). Reads the run's database, parasitics and Liberty list.

set run $::env(SIGNOFF_RUN)
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set script [open $run/timing/$mode/$corner/sta.tcl]
set text [read $script]
close $script
if {![regexp -line {^set ::so::libs \[list (.*)\]$} $text -> libraries]} {
    puts "correlation paths: no Liberty list in $run/timing/$mode/$corner/sta.tcl"
    exit 1
}
# A run's build folder that has moved since: SIGNOFF_MOVED is "old new"
set moved [expr {[info exists ::env(SIGNOFF_MOVED)] ? $::env(SIGNOFF_MOVED) : ""}]
suppress_message STA 1212
foreach library $libraries {
    read_liberty [string map $moved [string trim $library \"]]
}
read_db $run/layout/final.odb
set spef $run/parasitics/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source $::env(MODE_SDC)
set_propagated_clock [all_clocks]

set list [open $::env(CORRELATION_PATHS)]
foreach line [split [string trim [read $list]] \n] {
    lassign $line check name
    puts "correlation path: $check $name"
    report_checks -path_delay [expr {$check eq "setup" ? "max" : "min"}] -to [concat [get_pins -quiet $name] [get_ports -quiet $name]] \
        -format full_clock_expanded -fields {slew cap fanout} -digits 2
}
close $list
