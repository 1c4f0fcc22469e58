# After the clock tree of the top: spine trunk for the core clock, then the repair of both levels

source [file join [file dirname [info script]] top_geometry.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set ::trunk_geometry [strip_geometry]
set ::trunk_clock clk
# The trunk's stages are the fastest buffer of the kit for the trunk's wire: over eleven
# stages, BUFx16f in SLVT reached the top band 125 ps sooner than BUFx12 in LVT (estimates).
set trunk_cell BUFx16f_ASAP7_75t_SL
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

# A leaf net of the builder can take sinks of two bands. Its buffer then roots a subtree.
proc trunk_drives_sinks {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![trunk_is_buffer [$iterm getInst]]} {
            return 1
        }
    }
    return 0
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
        } elseif {[trunk_drives_sinks $output]} {
            lappend roots $inst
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
# A buffer that drives a single buffer is a delay of the builder's, which balanced the subtree
# against its own long trunk, so the walk also goes on through those, and through every buffer
# above a core's clock pin, which should come as early as the trunk allows.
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
    if {!$far && [llength $loads] > 1 && ![trunk_cores_only $inst]} {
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

# Clock pins below a subtree root, through buffers, inverters and clock gates, each with a flag
# that marks a core's clock pin
proc trunk_sinks {inst} {
    set sinks {}
    set pending [list [[$inst findITerm Y] getNet]]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set master [$load getMaster]
            set master_name [$master getName]
            if {[regexp {^(BUF|HB|INV)} $master_name]} {
                lappend pending [[$load findITerm Y] getNet]
            } elseif {[regexp {^ICG} $master_name]} {
                set gated [[$load findITerm GCLK] getNet]
                if {$gated ne "NULL"} {
                    lappend pending $gated
                }
            } else {
                lappend sinks [list "[$load getName]/[[$iterm getMTerm] getName]" [$master isBlock]]
            }
        }
    }
    return $sinks
}

proc trunk_cores_only {inst} {
    foreach sink [trunk_sinks $inst] {
        if {![lindex $sink 1]} {
            return 0
        }
    }
    return 1
}

proc trunk_drives_core {inst} {
    foreach sink [trunk_sinks $inst] {
        if {[lindex $sink 1]} {
            return 1
        }
    }
    return 0
}

# Mean of the shortest and longest clock paths inside the core, at the smallest input slew of
# its slow view
proc trunk_core_insertion {liberty} {
    set file [open $liberty]
    set text [read $file]
    close $file
    if {![regexp -indices "pin\\(\"?$::trunk_clock\"?\\)" $text found]} {
        utl::error FLW 22 "No pin $::trunk_clock in $liberty"
    }
    set start [lindex $found 0]
    set paths {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        if {![regexp -start $start "timing_type : $kind;\\s*cell_rise\\(\\w+\\) .\\s*values\\(\"(\[0-9.\]+)" \
                $text match first]} {
            utl::error FLW 23 "No $kind for $::trunk_clock in $liberty"
        }
        lappend paths $first
    }
    return [trunk_mean $paths]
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
puts [format "Tree: %d subtrees under %d trunk buffers; registers at %.1f ps, u_station0 at %.1f" \
    [llength $subtrees] [llength $::trunk_upper] $tree_mean $tree_station]

# Trunk
# A binary tree up the middle of the spine: a line from the south band to the strip's middle,
# two branches from there to the points between bands 0 and 1 and between bands 2 and 3, and
# two more from each of those to the bands' middles. Every band then gets its clock through
# the same number of stages and the same length of wire, so that a routed wire that is slower
# than estimated moves every band alike. The buffers of each run are no further apart than the
# tree's own.
proc trunk_run {feed from_y to_y x name} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set master [[ord::get_db] findMaster $::trunk_cell]
    set stages [expr {max(1, int(ceil(abs($to_y - $from_y) / $::env(CTS_BUF_DISTANCE))))}]
    set step [expr {($to_y - $from_y) / $stages}]
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set buffer [odb::dbInst_create $block $master "clock_${name}_buffer_$stage"]
        set net [odb::dbNet_create $block "clock_${name}_net_$stage"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        $buffer setLocation [expr {round($x * $dbu)}] [expr {round(($from_y + $stage * $step) * $dbu)}]
        $buffer setPlacementStatus PLACED
        set feed $net
    }
    return $feed
}

set ::trunk_cell $trunk_cell
set spine_x [expr {[dict get $::trunk_geometry west_x] + [dict get $::trunk_geometry core_w] + [dict get $::trunk_geometry spine] / 2.0}]
set bottom [expr {[dict get $::trunk_geometry band] / 2.0}]
set half_core [expr {[dict get $::trunk_geometry core_h] / 2.0}]
set middles {}
foreach pair_y [dict get $::trunk_geometry pair_y] {
    lappend middles [expr {$pair_y + $half_core}]
}
set strip_middle [expr {([lindex $middles 1] + [lindex $middles 2]) / 2.0}]
set low_split [expr {([lindex $middles 0] + [lindex $middles 1]) / 2.0}]
set high_split [expr {([lindex $middles 2] + [lindex $middles 3]) / 2.0}]

set master [[ord::get_db] findMaster $trunk_cell]
set port_buffer [odb::dbInst_create $block $master clock_trunk_buffer_0]
set port_net [odb::dbNet_create $block clock_trunk_net_0]
$port_net setSigType CLOCK
[$port_buffer findITerm A] connect $root_net
[$port_buffer findITerm Y] connect $port_net
$port_buffer setLocation [expr {round($spine_x * $dbu)}] [expr {round($bottom * $dbu)}]
$port_buffer setPlacementStatus PLACED
set trunk_net [trunk_run $port_net $bottom $strip_middle $spine_x trunk]
set low_net [trunk_run $trunk_net $strip_middle $low_split [expr {$spine_x - 2.0}] low]
set high_net [trunk_run $trunk_net $strip_middle $high_split [expr {$spine_x + 2.0}] high]
set band_nets [list \
    [trunk_run $low_net $low_split [lindex $middles 0] [expr {$spine_x - 4.0}] band0] \
    [trunk_run $low_net $low_split [lindex $middles 1] [expr {$spine_x + 4.0}] band1] \
    [trunk_run $high_net $high_split [lindex $middles 2] [expr {$spine_x - 4.0}] band2] \
    [trunk_run $high_net $high_split [lindex $middles 3] [expr {$spine_x + 4.0}] band3]]

# Each subtree hangs on the tap of its band.
foreach inst $subtrees {
    lassign [$inst getLocation] x y
    set input [$inst findITerm A]
    $input disconnect
    $input connect [lindex $band_nets [trunk_band $y]]
}

# Cores on the taps
# The cores' clock pins were taken off before the tree was built. With a core's pin among a
# station's registers, the builder had delayed those registers to the core's own insertion
# (380 ps of tree for 420 registers of u_station2), and every other subtree was then delayed
# to match. Each core now gets a buffer of its own on the tap of its band, which makes it a
# subtree of its own.
set core_buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]]
set index 0
foreach entry $::detached_clock_pins {
    lassign $entry pin net_name
    if {$net_name ne [$root_net getName]} {
        utl::error FLW 24 "[[$pin getInst] getName] was taken off $net_name, which has no trunk"
    }
    lassign [$pin getAvgXY] found pin_x pin_y
    set buffer [odb::dbInst_create $block $core_buffer_master "clock_core_buffer_$index"]
    set net [odb::dbNet_create $block "clock_core_net_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [lindex $band_nets [trunk_band $pin_y]]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    lappend subtrees $buffer
    incr index
}
set ::detached_clock_pins {}

# The builder's trunk now drives nothing.
foreach inst [lreverse $::trunk_upper] {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
global_connect

# Delays
# The trunk itself is as short as the strip allows. Every subtree is then delayed until its
# registers come at one time, the arrival of the latest subtree, where a core counts at its
# pin plus the mean of its view's shortest and longest clock paths inside, so that the
# stations are clocked with the cores' own registers. u_station0 can be set
# TRUNK_STATION_LAG after that time.
estimate_parasitics -placement
set core_insertion [trunk_core_insertion $::env(TOP_CORE_ROUTED_LIB_SLOW)]
set finish {}
set latest 0.0
foreach inst $subtrees {
    set name [$inst getName]
    set arrivals {}
    foreach sink [trunk_sinks $inst] {
        lassign $sink pin is_core
        set arrival [get_property [get_pins $pin] arrival_max_rise]
        if {$is_core} {
            set arrival [expr {$arrival + $core_insertion}]
        }
        lappend arrivals $arrival
    }
    set mean [trunk_mean $arrivals]
    dict set finish $name $mean
    lassign [$inst getLocation] x y
    puts [format "Subtree %s: band %d, %d sinks, cores %d, root at %.1f ps, registers at %.1f" \
        $name [trunk_band $y] [llength $arrivals] [trunk_drives_core $inst] [trunk_arrival $inst] $mean]
    set latest [expr {max($latest, $mean)}]
}
set pads 0
foreach inst $subtrees {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set lag 0.0
    if {[trunk_band $y] == 0 && ![trunk_drives_core $inst]} {
        set lag $::env(TRUNK_STATION_LAG)
    }
    set aim [expr {[trunk_arrival $inst] + $latest + $lag - [dict get $finish $name]}]
    set step_delay 0.0
    while {$aim - [trunk_arrival $inst] > $step_delay / 2.0} {
        set before [trunk_arrival $inst]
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
puts [format "Trunk: middle at %.1f um, splits at %.1f and %.1f um, %d pads; registers aimed at %.1f ps (core insertion %.1f); registers at %.1f ps (%.1f earlier), u_station0 at %.1f" \
    $strip_middle $low_split $high_split $pads $latest $core_insertion $trunk_mean [expr {$tree_mean - $trunk_mean}] $trunk_station]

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
