# Floorplan and scan targets on the placed top
#
# Reads the placed DEF with the flow's settings (FLOW_CONFIG) and the synthesized netlist
# (NETLIST, for the synchronizers) and prints one line a check. Any failure, and any check
# that cannot run, ends with exit status 1.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $::env(TOP_CORE_LEF)
read_def $::env(LAYOUT_DEF)
source [file join [file dirname [info script]] scripts scan_common.tcl]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set failures 0

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

proc verdict {name ok detail} {
    global failures
    if {!$ok} {
        incr failures
    }
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

# Settings of the flow
set settings [dict create]
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] "\n"] {
    if {[regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $config
foreach name {SPINE_WIDTH PAIR_CHANNEL SOUTH_BAND MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y PLACE_DENSITY
              MAX_ROUTING_LAYER SCAN_CHAINS} {
    if {![dict exists $settings $name]} {
        verdict settings 0 "$name is not set in $::env(FLOW_CONFIG)"
    }
}
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]

# Outline and aspect
# The neighbouring clusters fix the strip's width at about 230 um. Its height follows
# from the cores' outline at 60% utilization, which makes the strip about 4.8 times
# taller than wide, so the aspect is held to 3.5 to 5.
set die [$block getDieArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]
set aspect [expr {$die_h / $die_w}]
verdict width [expr {$die_w >= 228.0 && $die_w <= 235.0}] [format "strip %.3f um wide" $die_w]
verdict aspect [expr {$aspect >= 3.5 && $aspect <= 5.0}] [format "%.3f x %.3f um, height %.2f times the width" $die_w $die_h $aspect]

# Cores, orientations and sides
set cores {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "neuron_core"} {
        lappend cores $inst
    } elseif {![[$inst getMaster] isBlock]} {
        lappend cells $inst
    }
}
verdict core_count [expr {[llength $cores] == 8}] "[llength $cores] cores"
# Each column stands against its edge of the strip, inside a margin of 1 um at most.
set edge_gap [expr {round(1.0 * $dbu)}]
set west_right {}
set east_left {}
set rows_by_pair [dict create]
foreach inst $cores {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![regexp {^u_core(\d)$} $name -> index]} {
        verdict core_names 0 "unexpected core $name"
        continue
    }
    set pair [expr {$index / 2}]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    if {$index % 2 == 0} {
        set ok [expr {$orient eq "R0" && [$box xMin] - [$die xMin] <= $edge_gap}]
        lappend west_right [$box xMax]
        set side west
    } else {
        set ok [expr {$orient eq "MY" && [$die xMax] - [$box xMax] <= $edge_gap}]
        lappend east_left [$box xMin]
        set side east
    }
    set ok [expr {$ok && $status in {FIRM LOCKED FIXED COVER}}]
    verdict orientation_$name $ok [format "%s %s on the %s side at %.3f %.3f (pair %d)" $orient $status $side \
        [um [$box xMin]] [um [$box yMin]] $pair]
    dict lappend rows_by_pair $pair [list [$box yMin] [$box yMax]]
}

# Pin edges of the cores
# Every signal pin of a core lies on the edge that faces the spine.
foreach inst $cores {
    set box [$inst getBBox]
    set west [expr {[$box xMin] + [$box xMax] < [$die xMin] + [$die xMax]}]
    set facing [expr {$west ? [$box xMax] : [$box xMin]}]
    set away 0
    set checked 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                incr away
            } elseif {abs($x - $facing) > round(1.0 * $dbu)} {
                incr away
            }
            incr checked
        }
    }
    verdict pin_edge_[$inst getName] [expr {$away == 0 && $checked > 0}] "$away of $checked signal pins away from the spine edge"
}

# Spine and channels
# Plain channels between the pairs stay within the specification's 12 um.
set spine_ok 1
set spine_widths {}
foreach right $west_right left $east_left {
    lappend spine_widths [um [expr {$left - $right}]]
}
set spine_min [tcl::mathfunc::min {*}$spine_widths]
set spine_max [tcl::mathfunc::max {*}$spine_widths]
verdict spine_width [expr {abs($spine_min - [dict get $settings SPINE_WIDTH]) < 0.5 && $spine_max - $spine_min < 0.001}] \
    [format "%.3f to %.3f um, planned %s" $spine_min $spine_max [dict get $settings SPINE_WIDTH]]
set channels {}
for {set pair 0} {$pair < 3} {incr pair} {
    set below [tcl::mathfunc::max {*}[lmap span [dict get $rows_by_pair $pair] {lindex $span 1}]]
    set above [tcl::mathfunc::min {*}[lmap span [dict get $rows_by_pair [expr {$pair + 1}]] {lindex $span 0}]]
    lappend channels [um [expr {$above - $below}]]
}
set channel_max [tcl::mathfunc::max {*}$channels]
set channel_min [tcl::mathfunc::min {*}$channels]
verdict channel_width [expr {$channel_min > 0 && $channel_max <= 12.0}] \
    [format "%s um, at most 12" [join [lmap width $channels {format %.3f $width}]]]
set band [um [expr {[tcl::mathfunc::min {*}[lmap inst $cores {[$inst getBBox] yMin}]] - [$die yMin]}]]
verdict south_band [expr {$band >= [dict get $settings SOUTH_BAND] - 0.5}] [format "%.3f um" $band]

# Keep-outs and utilization
set cell_area 0.0
set inside_halo 0
foreach inst $cells {
    set box [$inst getBBox]
    set cell_area [expr {$cell_area + [um [$box getDX]] * [um [$box getDY]]}]
    foreach core $cores {
        set keep [$core getBBox]
        if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
            [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
            incr inside_halo
            break
        }
    }
}
verdict keep_out [expr {$inside_halo == 0}] "$inside_halo cells within the cores' halo"
set core_box [[lindex $cores 0] getBBox]
set core_area [expr {8 * [um [$core_box getDX]] * [um [$core_box getDY]]}]
set free_area [expr {$die_w * $die_h - $core_area}]
set utilization [expr {($cell_area + $core_area) / ($die_w * $die_h)}]
set cell_share [expr {$cell_area / $free_area}]
verdict utilization [expr {$cell_share <= [dict get $settings PLACE_DENSITY]}] \
    [format "%.1f%% with the cores, cells %.1f um2 on %.1f%% of the %.0f um2 beside them" \
        [expr {100 * $utilization}] $cell_area [expr {100 * $cell_share}] $free_area]

# Stations
# u_station0 stands in the south band; u_station1 to u_station3 in the spine beside their pairs.
set spine_x0 [tcl::mathfunc::max {*}$west_right]
set spine_x1 [tcl::mathfunc::min {*}$east_left]
set band_y1 [tcl::mathfunc::min {*}[lmap inst $cores {[$inst getBBox] yMin}]]
foreach station {0 1 2 3} {
    set outside 0
    set count 0
    if {$station > 0} {
        set span [lindex [dict get $rows_by_pair $station] 0]
    }
    foreach inst $cells {
        if {[string first "u_station$station." [$inst getName]] != 0} {
            continue
        }
        incr count
        lassign [$inst getLocation] x y
        if {$station == 0} {
            set ok [expr {$y < $band_y1}]
        } else {
            set ok [expr {$x >= $spine_x0 && $x < $spine_x1 && $y >= [lindex $span 0] && $y < [lindex $span 1]}]
        }
        if {!$ok} {
            incr outside
        }
    }
    verdict station$station [expr {$count > 0 && $outside == 0}] "$count named cells, $outside outside their place"
}

# Top ports
set off_south 0
set above_top 0
set top_level [[$tech findLayer [dict get $settings MAX_ROUTING_LAYER]] getRoutingLevel]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMin] != [$die yMin]} {
                incr off_south
            }
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                incr above_top
            }
        }
    }
}
verdict pin_side [expr {$off_south == 0}] "$off_south port shapes off the south edge"

# Routing layers
# Signals stay on MAX_ROUTING_LAYER and below; the layers above carry only the supply.
set signal_above 0
set routed 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr routed
    $decoder begin $wire
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
            incr signal_above
        }
    }
}
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getName] ni $supply_layers} {
                lappend supply_layers [$layer getName]
            }
        }
    }
}
verdict routing_layers [expr {$signal_above == 0 && $above_top == 0 && "M9" in $supply_layers}] \
    "top layer [dict get $settings MAX_ROUTING_LAYER], $routed nets routed, $signal_above wires and $above_top pins above it, supply on [join [lsort $supply_layers] {, }]"

# Scan chains
# Each chain of the top starts at its scan_in port, passes only flops of its own clock, and ends
# at its scan_out port; the cores' chains pass through. Buffers from repair may sit on the links.
proc next_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc through_buffers {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set loads [next_loads $net]
        if {[llength $loads] != 1} {
            return [list $net $loads]
        }
        set inst [[lindex $loads 0] getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return [list $net $loads]
        }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} {
            return [list NULL {}]
        }
    }
    return [list NULL {}]
}

# Scan inputs and output ports that a net reaches, through buffers
proc scan_successors {net} {
    set scan_inputs {}
    set ports {}
    set pending [list $net]
    for {set depth 0} {[llength $pending] > 0 && $depth < 64} {incr depth} {
        set next {}
        foreach current $pending {
            foreach bterm [$current getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    lappend ports [$bterm getName]
                }
            }
            foreach iterm [next_loads $current] {
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend scan_inputs $iterm
                } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend next $output
                    }
                }
            }
        }
        set pending $next
    }
    return [list $scan_inputs $ports]
}

set synchronizers [synchronizer_instances $::env(NETLIST)]
set scan_flops 0
set plain_flops 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[is_scan_flop $master]} {
        incr scan_flops
    } elseif {[scan_twin $master] ne "" && ![is_synchronizer [$inst getName] $synchronizers]} {
        incr plain_flops
    }
}
verdict scan_swap [expr {$plain_flops == 0 && $scan_flops > 0}] "$scan_flops scan flops, $plain_flops plain flops off the synchronizers"

set on_chains 0
foreach {clock chain} [dict get $settings SCAN_CHAINS] {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set wrong_clock 0
    set ended ""
    while {$net ne "NULL" && $length <= $scan_flops} {
        lassign [scan_successors $net] scan_inputs ports
        if {[llength $ports] > 0} {
            set ended [join $ports]
            break
        }
        if {[llength $scan_inputs] != 1} {
            set ended "[llength $scan_inputs] scan inputs"
            break
        }
        set inst [[lindex $scan_inputs 0] getInst]
        if {[clock_source [$inst findITerm CLK]] ne $clock} {
            incr wrong_clock
        }
        incr length
        set net [[$inst findITerm QN] getNet]
    }
    incr on_chains $length
    verdict chain_$chain [expr {$ended eq "scan_out\[$chain\]" && $wrong_clock == 0 && $length > 0}] \
        "$length flops on $clock, $wrong_clock on another clock, ends at '$ended'"
}
verdict chain_cover [expr {$on_chains == $scan_flops}] "$on_chains of $scan_flops scan flops on the top's chains"

set through 0
foreach inst $cores {
    regexp {^u_core(\d)$} [$inst getName] -> index
    foreach pin {0 1} {
        set chain [expr {2 * $index + $pin}]
        lassign [through_buffers [[$block findBTerm "scan_in\[$chain\]"] getNet]] net loads
        set reached [expr {[llength $loads] == 1 && [[lindex $loads 0] getInst] eq $inst &&
                           [[[lindex $loads 0] getMTerm] getName] eq "scan_in\[$pin\]"}]
        lassign [through_buffers [[$inst findITerm "scan_out\[$pin\]"] getNet]] net loads
        set out_port ""
        foreach bterm [$net getBTerms] {
            set out_port [$bterm getName]
        }
        if {$reached && $out_port eq "scan_out\[$chain\]"} {
            incr through
        }
    }
}
verdict core_chains [expr {$through == 16}] "$through of 16 core chains pass from their scan_in to their scan_out port"

if {$failures > 0} {
    puts "Layout check: $failures failed"
    exit 1
}
puts "Layout check: all passed"
