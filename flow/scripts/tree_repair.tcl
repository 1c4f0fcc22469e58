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
# Each memory's clock pin gets a buffer of its own beside the nearest leaf buffer, driven
# from the same net, so that it is clocked with the registers and adds no load to a leaf.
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
    set leaf_buffer [$best getInst]
    set feed [[$leaf_buffer findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clock_memory_buffer_$index"]
    set net [odb::dbNet_create $block "clock_memory_net_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation {*}[$leaf_buffer getLocation]
    $buffer setPlacementStatus PLACED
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
report_clock_skew -digits 1

# Repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
