# After the clock tree of the top: spine trunk for the core clock, then the repair of both levels

source [file join [file dirname [info script]] top_geometry.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set ::trunk_geometry [strip_geometry]
set ::trunk_clock clk
set trunk_cell BUFx12_ASAP7_75t_L
set pad_cell BUFx4_ASAP7_75t_L

# Pair bands
# Band k holds pair k and half of each channel beside it; band 0 also holds the south band.
proc trunk_band {y} {
    set dbu [[ord::get_db_block] getDefUnits]
    set band 0
    foreach pair {1 2 3} {
        set edge [expr {[lindex [dict get $::trunk_geometry pair_y] $pair] - [dict get $::trunk_geometry channel] / 2.0}]
        if {$y >= $edge * $dbu} {
            set band $pair
        }
    }
    return $band
}

proc trunk_is_buffer {inst} {
    return [regexp {^BUF} [[$inst getMaster] getName]]
}

# Bands that a clock net reaches through the tree's buffers
proc trunk_net_bands {net} {
    set name [$net getName]
    if {[dict exists $::trunk_bands $name]} {
        return [dict get $::trunk_bands $name]
    }
    set bands {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[trunk_is_buffer $inst]} {
            lappend bands {*}[trunk_net_bands [[$inst findITerm Y] getNet]]
        } else {
            lassign [$iterm getAvgXY] found x y
            lappend bands [trunk_band $y]
            if {![[$inst getMaster] isBlock]} {
                lappend ::trunk_sink_y $y
            }
        }
    }
    set bands [lsort -unique -integer $bands]
    dict set ::trunk_bands $name $bands
    return $bands
}

# Subtrees of one band each
# Walks down from the clock's port to the first buffers whose nets reach a single band. The
# buffers above them are the builder's trunk; a sink on that trunk would lose its clock.
proc trunk_subtrees {net} {
    set roots {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![trunk_is_buffer $inst]} {
            utl::error FLW 21 "[$inst getName] hangs on the clock trunk net [$net getName]"
        }
        set output [[$inst findITerm Y] getNet]
        if {[llength [trunk_net_bands $output]] == 1} {
            lappend roots {*}[trunk_local_roots $inst]
        } else {
            lappend ::trunk_upper $inst
            lappend roots {*}[trunk_subtrees $output]
        }
    }
    return $roots
}

# A subtree's own long wires lead from the builder's trunk to its sinks, so the walk goes on
# down through buffers that drive only buffers, while one of these lies further off than a
# quarter of the longest way between cells.
proc trunk_local_roots {inst} {
    set reach [expr {$::env(CTS_BUF_DISTANCE) / 4.0 * [[ord::get_db_block] getDefUnits]}]
    lassign [$inst getLocation] x y
    set far 0
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {![trunk_is_buffer $load]} {
            return [list $inst]
        }
        lassign [$load getLocation] load_x load_y
        if {abs($load_x - $x) + abs($load_y - $y) > $reach} {
            set far 1
        }
        lappend loads $load
    }
    if {!$far} {
        return [list $inst]
    }
    lappend ::trunk_upper $inst
    set roots {}
    foreach load $loads {
        lappend roots {*}[trunk_local_roots $load]
    }
    return $roots
}

proc trunk_arrival {inst} {
    return [get_property [get_pins [$inst getName]/A] arrival_max_rise]
}

proc trunk_mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Mean arrival at the registers of the clock, in all and in u_station0
proc trunk_register_means {} {
    set all {}
    set station {}
    foreach pin [all_registers -rise_clock $::trunk_clock -edge_triggered -clock_pins] {
        set inst [$pin instance]
        if {[get_property $inst is_macro]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        lappend all $arrival
        if {[string match u_station0.* [get_full_name $inst]]} {
            lappend station $arrival
        }
    }
    return [list [trunk_mean $all] [trunk_mean $station] [expr {double([llength $station]) / [llength $all]}]]
}

set port [$block findBTerm $::trunk_clock]
set root_net [$port getNet]
set ::trunk_upper {}
set ::trunk_bands {}
set ::trunk_sink_y {}
set subtrees [trunk_subtrees $root_net]

# Before the trunk
estimate_parasitics -placement
lassign [trunk_register_means] tree_mean tree_station station_share
set target {}
foreach inst $subtrees {
    dict set target [$inst getName] [trunk_arrival $inst]
}
puts [format "Tree: %d subtrees under %d trunk buffers; registers at %.1f ps, u_station0 at %.1f" \
    [llength $subtrees] [llength $::trunk_upper] $tree_mean $tree_station]

# Trunk
# Buffers run up the middle of the spine from the south band, no further apart than the tree's own.
set spine_x [expr {[dict get $::trunk_geometry west_x] + [dict get $::trunk_geometry core_w] + [dict get $::trunk_geometry spine] / 2.0}]
set bottom [expr {[dict get $::trunk_geometry band] / 2.0}]
set top $bottom
foreach inst $subtrees {
    lassign [$inst getLocation] x y
    set top [expr {max($top, double($y) / $dbu)}]
}
set stages [expr {max(1, int(ceil(($top - $bottom) / $::env(CTS_BUF_DISTANCE))))}]
set step [expr {($top - $bottom) / $stages}]
set master [[ord::get_db] findMaster $trunk_cell]
set feed $root_net
set trunk_nets {}
for {set stage 0} {$stage <= $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $master "clock_trunk_buffer_$stage"]
    set net [odb::dbNet_create $block "clock_trunk_net_$stage"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($spine_x * $dbu)}] [expr {round(($bottom + $stage * $step) * $dbu)}]
    $buffer setPlacementStatus PLACED
    lappend trunk_nets $net
    set feed $net
}

# Return for band 0
# Wires are as slow at the fast corner as at the slow one and cells are not, so a band that is
# fed through cells alone comes early at the fast corner. Band 0 is therefore fed from a return
# line that leaves the trunk halfway up to the registers' mean height, so that its clock passes
# about as much wire as the mean register's.
set fold_y [expr {([trunk_mean $::trunk_sink_y] / $dbu + $bottom) / 2.0}]
set fold_stage [expr {max(1, min($stages, int(round(($fold_y - $bottom) / $step))))}]
set return_x [expr {$spine_x + 2.0}]
set feed [lindex $trunk_nets [expr {$fold_stage - 1}]]
set return_nets {}
for {set stage $fold_stage} {$stage >= 0} {incr stage -1} {
    set buffer [odb::dbInst_create $block $master "clock_return_buffer_$stage"]
    set net [odb::dbNet_create $block "clock_return_net_$stage"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($return_x * $dbu)}] [expr {round(($bottom + $stage * $step) * $dbu)}]
    $buffer setPlacementStatus PLACED
    set return_nets [linsert $return_nets 0 $net]
    set feed $net
}

# Each subtree hangs on the trunk or return net that runs past it.
foreach inst $subtrees {
    lassign [$inst getLocation] x y
    set height [expr {(double($y) / $dbu - $bottom) / $step}]
    if {[trunk_band $y] == 0} {
        set net [lindex $return_nets [expr {min($fold_stage, max(0, int(ceil($height))))}]]
    } else {
        set net [lindex $trunk_nets [expr {min($stages, max(0, int(floor($height))))}]]
    }
    set input [$inst findITerm A]
    $input disconnect
    $input connect $net
}

# The builder's trunk now drives nothing.
foreach inst [lreverse $::trunk_upper] {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
global_connect

# Delays
# Every subtree comes earlier by the same time, so the builder's balance stands, except that the
# subtrees of band 0 also move, so that u_station0's registers come TRUNK_STATION_LAG after the
# mean at the slow corner.
estimate_parasitics -placement
set offset [expr {($tree_station - $tree_mean - $::env(TRUNK_STATION_LAG)) / (1.0 - $station_share)}]
set gain {}
foreach inst $subtrees {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    if {[trunk_band $y] == 0} {
        dict set target $name [expr {[dict get $target $name] - $offset}]
    }
    lappend gain [expr {[dict get $target $name] - [trunk_arrival $inst]}]
}
set shift [tcl::mathfunc::min {*}$gain]
set pads 0
foreach inst $subtrees {
    set name [$inst getName]
    set aim [expr {[dict get $target $name] - $shift}]
    set step_delay 0.0
    while {$aim - [trunk_arrival $inst] > $step_delay / 2.0} {
        set before [trunk_arrival $inst]
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell $pad_cell -load_pins [get_pins $name/A] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name clock_pad -net_name clock_pad_net
        estimate_parasitics -placement
        set step_delay [expr {[trunk_arrival $inst] - $before}]
        incr pads
    }
}
global_connect
lassign [trunk_register_means] trunk_mean trunk_station station_share
puts [format "Trunk: %d stages %.1f um apart, return from %.1f um, %d pads; registers at %.1f ps (%.1f earlier), u_station0 at %.1f" \
    [expr {$stages + 1}] $step [expr {$bottom + $fold_stage * $step}] $pads $trunk_mean [expr {$tree_mean - $trunk_mean}] $trunk_station]

# Ring clock repeaters
# The builder's ring clock tree can still join buffers that stand hundreds of microns apart
# with one wire (a 634 um wire gave 1 ns of slew), so any such wire gets repeaters no further
# apart than the tree's own distance.
set ring_port [$block findBTerm ring_clk]
set pending [list [$ring_port getNet]]
set repeaters 0
set reach [expr {$::env(CTS_BUF_DISTANCE) * $dbu}]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        set box [[lindex [$ring_port getBPins] 0] getBBox]
        set from_x [$box xMin]
        set from_y [$box yMin]
    } else {
        lassign [[$driver getInst] getLocation] from_x from_y
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[trunk_is_buffer $load]} {
            lappend pending [[$load findITerm Y] getNet]
        }
        lassign [$load getLocation] to_x to_y
        set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
        set count [expr {int(ceil(double($length) / $reach)) - 1}]
        if {$count < 1} {
            continue
        }
        $iterm disconnect
        set feed $net
        for {set index 1} {$index <= $count} {incr index} {
            set buffer [odb::dbInst_create $block $master "ring_clock_repeater_$repeaters"]
            set wire [odb::dbNet_create $block "ring_clock_repeater_net_$repeaters"]
            $wire setSigType CLOCK
            [$buffer findITerm A] connect $feed
            [$buffer findITerm Y] connect $wire
            set fraction [expr {double($index) / ($count + 1)}]
            $buffer setLocation [expr {round($from_x + $fraction * ($to_x - $from_x))}] \
                [expr {round($from_y + $fraction * ($to_y - $from_y))}]
            $buffer setPlacementStatus PLACED
            set feed $wire
            incr repeaters
        }
        $iterm connect $feed
    }
}
global_connect
puts "Ring clock: $repeaters repeaters"

# Memories, constraints and repair, as in the core
source [file join [file dirname [info script]] tree_repair.tcl]
