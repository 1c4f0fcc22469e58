# Floorplan and scan targets on a placed or routed core DEF
#
# Run by openroad with LAYOUT_DEF (the DEF), NETLIST (the synthesized netlist, for the
# synchronizers) and FLOW_CONFIG (the layout settings). Exits 1 on any miss.

source [file join [file dirname [info script]] scripts scan_common.tcl]

# Settings of the flow
set settings {}
set file [open $::env(FLOW_CONFIG)]
foreach line [split [read $file] "\n"] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
        dict set settings $name [string trim $value]
    }
}
close $file

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set misses 0

proc miss {text} {
    global misses
    puts "MISS: $text"
    incr misses
}

proc pass {text} {
    puts "ok: $text"
}

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

# Routing layers
set top_layer [dict get $settings MAX_ROUTING_LAYER]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
if {$top_layer ne "M5"} {
    miss "the flow routes up to $top_layer, the core may use M1 to M5"
} else {
    pass "the flow routes signals up to M5"
}
set high_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
                incr high_shapes
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        if {[catch {$wire getShapes} shapes]} {
            miss "the wires of [$net getName] cannot be read"
            continue
        }
        foreach shape $shapes {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
                incr high_shapes
            }
        }
    }
}
if {$high_shapes > 0} {
    miss "$high_shapes wire shapes above $top_layer"
} else {
    pass "no wire above $top_layer"
}

# Pins
set signal_pins 0
set supply_pins 0
foreach bterm [$block getBTerms] {
    set type [[$bterm getNet] getSigType]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$type in {POWER GROUND}} {
                incr supply_pins
                if {$layer ne "M5"} {
                    miss "supply pin [$bterm getName] on $layer, not on the M5 straps"
                }
            } else {
                incr signal_pins
                if {[$box xMax] != [$die xMax]} {
                    miss "pin [$bterm getName] is not on the east edge"
                }
                if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                    miss "pin [$bterm getName] on $layer, above $top_layer"
                }
            }
        }
    }
    if {[llength [$bterm getBPins]] == 0} {
        miss "pin [$bterm getName] is not placed"
    }
}
pass "$signal_pins signal pin shapes and $supply_pins supply pin shapes looked at"

# Macros
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
set macros [dict create]
set cell_area 0.0
set macro_area 0.0
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
    if {[$master isBlock]} {
        dict lappend macros [$master getName] $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER}} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}

proc orientations {insts} {
    return [lsort -unique [lmap inst $insts {$inst getOrient}]]
}

proc columns {insts} {
    return [lsort -integer -unique [lmap inst $insts {[$inst getBBox] xMin}]]
}

set synapse [dict get $macros fakeram_256x128]
set synapse_columns [columns $synapse]
# Three synapse memories stand in a column on the west edge and the fourth
# beside the top one, all with their pins east.
set west_count [llength [lmap inst $synapse {expr {[[$inst getBBox] xMin] == [lindex $synapse_columns 0] ? $inst : [continue]}}]]
if {[llength $synapse] != 4 || [orientations $synapse] ne "MY" || [llength $synapse_columns] != 2 || $west_count != 3} {
    miss "synapse memories: want four, pins east (MY), three in the west column and one beside it"
} elseif {[lindex $synapse_columns 0] - [$core xMin] > $halo_x} {
    miss "the west synapse column does not stand on the west edge"
} else {
    set west_edge [expr {[lindex $synapse_columns 0] + [[[lindex $synapse 0] getBBox] getDX]}]
    set channel [um [expr {[lindex $synapse_columns 1] - $west_edge}]]
    pass [format "synapse memories three in the west column and one beside it, facing east, pin channel %.2f um" $channel]
}

set banks [dict get $macros fakeregfile_64x64]
set west_stack [lmap inst $banks {expr {[$inst getOrient] eq "MY" ? $inst : [continue]}}]
set east_stack [lmap inst $banks {expr {[$inst getOrient] eq "R0" ? $inst : [continue]}}]
if {[llength $west_stack] != 4 || [llength $east_stack] != 4
    || [llength [columns $west_stack]] != 1 || [llength [columns $east_stack]] != 1
    || [columns $west_stack] >= [columns $east_stack]} {
    miss "banks: want a stack of four facing east (MY) west of a stack of four facing west (R0)"
} else {
    pass "banks in two stacks of four facing each other"
}

set lookups [dict get $macros fakeram_256x64]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set lookup_ok [expr {[llength $lookups] == 2}]
foreach inst $lookups {
    if {[[$inst getBBox] yMin] < $core_middle} {
        set lookup_ok 0
    }
}
if {$lookup_ok} {
    set ordered [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $lookups]
    set lookup_ok [expr {[[lindex $ordered 0] getOrient] eq "MY" && [[lindex $ordered 1] getOrient] eq "R0"
                         && [[[lindex $ordered 1] getBBox] xMax] > [$core xMax] - $halo_x}]
}
if {$lookup_ok} {
    pass "lookup memories in the north-east, facing each other"
} else {
    miss "lookup memories: want a pair in the north-east, the west one MY and the east one R0 on the spine edge"
}

set last_sent [dict get $macros fakeram7_128x64]
if {[llength $last_sent] != 1 || [[lindex $last_sent 0] getOrient] ne "R0"
    || [[[lindex $last_sent 0] getBBox] xMax] <= [$core xMax] - $halo_x
    || [[[lindex $last_sent 0] getBBox] yMax] > $core_middle} {
    miss "last-sent memory: want it in the south-east on the spine edge, facing west (R0)"
} else {
    pass "last-sent memory in the south-east, facing west"
}

# Keep-outs
set all_macros [concat {*}[dict values $macros]]
set intruders 0
foreach inst $all_macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo_x}]
    set y0 [expr {[$box yMin] - $halo_y}]
    set x1 [expr {[$box xMax] + $halo_x}]
    set y1 [expr {[$box yMax] + $halo_y}]
    foreach cell $cells {
        set other [$cell getBBox]
        if {[$other xMax] > $x0 && [$other xMin] < $x1 && [$other yMax] > $y0 && [$other yMin] < $y1} {
            incr intruders
        }
    }
}
if {$intruders > 0} {
    miss "$intruders cells inside the macros' keep-outs"
} else {
    pass "no cell inside a macro keep-out"
}
set channel_blockages 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] >= [lindex $synapse_columns 0] && [$box xMax] <= [lindex $synapse_columns 1]
        && [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        incr channel_blockages
    }
}
if {$channel_blockages != 1} {
    miss "the synapse pin channel lacks its partial placement blockage"
} else {
    pass "the synapse pin channel keeps a partial placement blockage"
}

# Utilization
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set planned [dict get $settings OUTLINE_UTILIZATION]
if {abs([um [$die dx]] - [dict get $settings OUTLINE_DIE_WIDTH]) > 0.001} {
    miss "die width [um [$die dx]] um, planned [dict get $settings OUTLINE_DIE_WIDTH] um"
}
if {$utilization < $planned || $utilization > $planned + 0.10} {
    miss [format "utilization %.3f, outside %.2f to %.2f" $utilization $planned [expr {$planned + 0.10}]]
} else {
    pass [format "utilization %.3f (cells %.0f um2, macros %.0f um2, core %.2f x %.2f um)" \
        $utilization $cell_area $macro_area [um [$core dx]] [um [$core dy]]]
}

# Scan chains
# Each chain is followed from its scan_in pin through SI and QN to its scan_out pin, across
# the buffers and inverters that repair may have put on the way.
proc chain_step {net chain} {
    set seen {}
    set nets [list $net]
    set result [dict create flop "" ended 0]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || $net in $seen} {
            continue
        }
        lappend seen $net
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_out\[$chain\]"} {
                dict set result ended 1
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [is_scan_flop $master]} {
                dict set result flop $inst
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $result
}

set synchronizers [synchronizer_instances $::env(NETLIST)]
set chained [dict create]
foreach chain {0 1} clock {clk ring_clk} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set foreign 0
    set ended 0
    while {$length <= [llength $cells]} {
        set step [chain_step $net $chain]
        if {[dict get $step ended]} {
            set ended 1
        }
        set next [dict get $step flop]
        if {$next eq "" || [dict exists $chained [$next getName]]} {
            break
        }
        dict set chained [$next getName] $chain
        incr length
        if {[clock_source [$next findITerm CLK]] ne $clock} {
            incr foreign
        }
        set net [[$next findITerm QN] getNet]
    }
    if {!$ended} {
        miss "chain $chain does not reach scan_out\[$chain\]"
    }
    if {$foreign > 0} {
        miss "chain $chain holds $foreign flops that are not on $clock"
    }
    if {$ended && $foreign == 0} {
        pass "chain $chain: $length flops, all on $clock"
    }
}

set off_chain 0
set synchronizer_flops 0
set synchronizers_on_chain 0
set scan_enable_misses 0
foreach inst $cells {
    set master [$inst getMaster]
    if {![$master isSequential]} {
        continue
    }
    set name [$inst getName]
    if {[is_synchronizer $name $synchronizers]} {
        incr synchronizer_flops
        if {[dict exists $chained $name]} {
            incr synchronizers_on_chain
        }
        continue
    }
    if {[string match ICG* [$master getName]]} {
        if {[clock_source [$inst findITerm SE]] ne "scan_en"} {
            incr scan_enable_misses
        }
        continue
    }
    if {![dict exists $chained $name]} {
        incr off_chain
        if {$off_chain <= 5} {
            puts "  off every chain: $name ([$master getName])"
        }
    } elseif {[clock_source [$inst findITerm SE]] ne "scan_en"} {
        incr scan_enable_misses
    }
}
if {$off_chain > 0} {
    miss "$off_chain flops outside the synchronizers are on no chain"
} else {
    pass "every flop outside the synchronizers is on a chain"
}
if {$synchronizer_flops == 0 || $synchronizers_on_chain > 0} {
    miss "synchronizer flops: $synchronizer_flops found, $synchronizers_on_chain of them on a chain"
} else {
    pass "$synchronizer_flops synchronizer flops, none on a chain"
}
if {$scan_enable_misses > 0} {
    miss "$scan_enable_misses scan flops or clock gates without scan_en on their SE pin"
} else {
    pass "scan_en reaches every scan flop and clock gate"
}

if {$misses > 0} {
    puts "LAYOUT CHECK FAILED: $misses misses"
    exit 1
}
puts "LAYOUT CHECK PASSED"
