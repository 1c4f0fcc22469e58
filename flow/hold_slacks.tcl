# Hold slack at every endpoint behind a hold buffer, in one mode and corner of a sign-off run
#
# Run by openroad with SIGNOFF_RUN (the level's sign-off output folder), TIMING_MODE,
# TIMING_CORNER, MODE_SDC and SLACK_OUT. Reads the run's routed database, parasitics and
# Liberty list, and writes one line a buffer and endpoint: buffer, endpoint pin, slack in ps.

set run $::env(SIGNOFF_RUN)
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set script [open $run/timing/$mode/$corner/sta.tcl]
set text [read $script]
close $script
if {![regexp -line {^set ::so::libs \[list (.*)\]$} $text -> libraries]} {
    puts "hold slacks: no Liberty list in $run/timing/$mode/$corner/sta.tcl"
    exit 1
}
suppress_message STA 1212
foreach library $libraries {
    read_liberty $library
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

set block [ord::get_db_block]
proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

set out [open $::env(SLACK_OUT) w]
set count 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
        continue
    }
    incr count
    set pending [list $inst]
    set seen [dict create]
    while {[llength $pending] > 0} {
        set pending [lassign $pending current]
        foreach output [$current getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            foreach load [[$output getNet] getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set next [$load getInst]
                if {[is_repeater $next]} {
                    if {![dict exists $seen [$next getName]]} {
                        dict set seen [$next getName] 1
                        lappend pending $next
                    }
                    continue
                }
                set pin [get_pins -quiet "[$next getName]/[[$load getMTerm] getName]"]
                set slack [expr {$pin eq "" ? "none" : [get_property $pin slack_min]}]
                puts $out "[$inst getName]\t[$next getName]\t[[$next getMaster] getName]\t[[$load getMTerm] getName]\t$slack"
            }
        }
    }
}
close $out
puts "hold buffers read: $count"
