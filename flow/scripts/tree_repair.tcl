# After the clock tree: memories back on the tree, constraints read again, timing repair

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Leaves of a tree
# Walks from a net through the tree's buffers and inverters, and returns {driver net} for
# each net that reaches other cells with the clock upright.
proc tree_leaves {net} {
    set leaves {}
    set pending [list [list $net 0]]
    while {[llength $pending] > 0} {
        set pending [lassign $pending entry]
        lassign $entry net inverted
        set leaf 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                continue
            }
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB)} $master] || [regexp {^INV} $master]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] [expr {$inverted ^ [regexp {^INV} $master]}]]
                }
            } else {
                set leaf 1
            }
        }
        if {$leaf && !$inverted && $driver ne ""} {
            lappend leaves [list $driver $net]
        }
    }
    return $leaves
}

# Memories on the tree
# Each memory's clock pin, or the clock pin of the memory's own clock gate, gets a buffer of
# its own fed from the tree, so that it adds no load to a leaf. The buffer starts beside the
# nearest leaf buffer, driven from the same net, and may move up that leaf's branch below.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Memory clock gates
# The gate in front of a memory drives only its clock pin, but left as placed and at the
# RTL's size it took 250 ps at SS and another 80 ps of wire. It is sized up and set down
# beside the pin, 3 um outside the memory's edge, clear of the pins' own access wires (at
# 1 um, one gate left two shorts at a memory's corner after detailed routing).
proc place_memory_gate {gate} {
    set dbu [[ord::get_db_block] getDefUnits]
    $gate swapMaster [[ord::get_db] findMaster $::env(TREE_MEMORY_GATE)]
    foreach output [$gate getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        foreach load [[$output getNet] getITerms] {
            set memory [$load getInst]
            if {![[$memory getMaster] isBlock]} {
                continue
            }
            lassign [$load getAvgXY] found pin_x pin_y
            set box [$memory getBBox]
            set step [expr {round(3.0 * $dbu)}]
            if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
                set x [expr {[$box xMin] - $step - [[$gate getMaster] getWidth]}]
            } else {
                set x [expr {[$box xMax] + $step}]
            }
            $gate setLocation $x $pin_y
            $gate setPlacementStatus PLACED
            return
        }
    }
}

set ::memory_feeds {}
set ::memory_gates_moved 0
set index 0
foreach entry $::detached_clock_pins {
    lassign $entry pin net_name
    set root [$block findNet $net_name]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf [tree_leaves $root] {
        lassign $leaf driver net
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        $pin connect $root
        continue
    }

    # Buffers of the branch, from the leaf up, each with its input net
    set branch {}
    set inst [$best getInst]
    while {[regexp {^BUF} [[$inst getMaster] getName]]} {
        set input_net [[$inst findITerm A] getNet]
        lappend branch [list $inst $input_net]
        set driver [net_driver $input_net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
    }

    set leaf_buffer [$best getInst]
    set feed [[$leaf_buffer findITerm A] getNet]
    if {![[[$pin getInst] getMaster] isBlock]} {
        place_memory_gate [$pin getInst]
        incr ::memory_gates_moved
    }
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clock_memory_buffer_$index"]
    set net [odb::dbNet_create $block "clock_memory_net_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation {*}[$leaf_buffer getLocation]
    $buffer setPlacementStatus PLACED
    lappend ::memory_feeds [list $buffer $pin $branch 0]
    puts [format "Clock of %s from %s beside %s, %.1f um from the pin" [[$pin getInst] getName] \
        [$feed getName] [$leaf_buffer getName] [expr {double($best_distance) / $dbu}]]
    incr index
}
global_connect

# Constraints behind the tree
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The memory clock gates moved away from where placement put them, which stretched their
# enable nets. Those nets are buffered again here, with room for routed wires, because one
# of them ended 50 ps over the slew limit after routing.
if {$::memory_gates_moved > 0} {
    detailed_placement
    estimate_parasitics -placement
    repair_design -slew_margin 20 -cap_margin 20
    detailed_placement
    estimate_parasitics -placement
}

# Memory clock arrival
# A memory needs 50 ps of hold on every input at every corner, and clocked beside a leaf it
# took about four buffers an input. Its inputs come straight from registers, with most of
# the period to spare, so a memory whose inputs miss hold is clocked from one buffer further
# up its branch, pass by pass, while their setup slack stays above the guard.
# Inputs of the memory port behind a clock pin. A port clock named rclk or wclk times only
# the pins that start with its letter.
proc memory_inputs {pin} {
    set clock_pins {}
    set inst [$pin getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend clock_pins $pin
    } else {
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            foreach load [[$output getNet] getITerms] {
                if {[[[$load getInst] getMaster] isBlock]} {
                    lappend clock_pins $load
                }
            }
        }
    }
    set pins {}
    foreach clock_pin $clock_pins {
        set prefix [regsub {clk$} [[$clock_pin getMTerm] getName] ""]
        foreach sta_pin [get_pins -of_objects [get_cells [[$clock_pin getInst] getName]]] {
            if {[get_property $sta_pin direction] ne "input" || [get_property $sta_pin is_clock]} {
                continue
            }
            if {[string match "$prefix*" [get_property $sta_pin lib_pin_name]]} {
                lappend pins $sta_pin
            }
        }
    }
    return $pins
}

proc worst_slacks {pins} {
    set hold 1e9
    set setup 1e9
    foreach pin $pins {
        set hold [expr {min($hold, [get_property $pin slack_min])}]
        set setup [expr {min($setup, [get_property $pin slack_max])}]
    }
    return [list $hold $setup]
}

set hold_goal $::env(TREE_MEMORY_HOLD_GOAL)
set setup_guard 100
for {set pass 0} {$pass < 8} {incr pass} {
    set moved 0
    set feeds {}
    foreach feed_entry $::memory_feeds {
        lassign $feed_entry buffer pin branch level
        lassign [worst_slacks [memory_inputs $pin]] hold setup
        puts [format "Memory clock pass %d: %s at level %d, input hold %.1f ps, setup %.1f ps" \
            $pass [[$pin getInst] getName] $level $hold $setup]
        if {$hold < $hold_goal && $setup > $setup_guard && $level + 1 < [llength $branch]} {
            incr level
            lassign [lindex $branch $level] ancestor input_net
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $input_net
            $buffer swapMaster [$ancestor getMaster]
            $buffer setLocation {*}[$ancestor getLocation]
            incr moved
        }
        lappend feeds [list $buffer $pin $branch $level]
    }
    set ::memory_feeds $feeds
    if {$moved == 0} {
        break
    }
    estimate_parasitics -placement
}
report_clock_skew -digits 1

# Repair
# Hold is read here on placement estimates, so only misses beyond their scatter are repaired;
# the routed repair takes the rest on extracted wires.
set ::env(HOLD_SLACK_MARGIN) $::env(TREE_HOLD_MARGIN)
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
