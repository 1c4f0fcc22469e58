# Cell mix, clock gates, scan flops and floorplan utilization of a placed level
#
# Run by openroad with LAYOUT_DEF, NETLIST (the synthesized netlist), FLOW_CONFIG and
# BLOCK_LEFS. Prints one "name value" line a figure and one PASS or FAIL line a target,
# and exits 1 on any miss. SLVT_LIMIT may tighten the SLVT bound.

source [file join [file dirname [info script]] scripts scan_common.tcl]

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set design [$block getName]
set failures 0
set slvt_limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 0.32}]

proc verdict {name ok detail} {
    global failures
    if {!$ok} {
        incr failures
    }
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

proc figure {name value} {
    puts "$name $value"
}

proc master_area {master} {
    global dbu
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Settings of the flow
set settings [dict create]
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] "\n"] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $config

# Placed cells by threshold voltage
# Tap and end cells and the blocks are left out of the counts.
set by_vt [dict create R 0 L 0 SL 0]
set area_by_vt [dict create R 0.0 L 0.0 SL 0.0]
set cells 0
set other_cells {}
set clock_gates 0
set scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
        continue
    }
    incr cells
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
        lappend other_cells $name
        continue
    }
    dict incr by_vt $vt
    dict set area_by_vt $vt [expr {[dict get $area_by_vt $vt] + [master_area $master]}]
    if {[string match ICG* $name]} {
        incr clock_gates
    } elseif {[is_scan_flop $name]} {
        incr scan_flops
    }
}
set total_area [expr {[dict get $area_by_vt R] + [dict get $area_by_vt L] + [dict get $area_by_vt SL]}]
figure cells $cells
foreach vt {R L SL} label {rvt lvt slvt} {
    figure ${label}_cells [dict get $by_vt $vt]
    figure ${label}_share [format %.3f [expr {double([dict get $by_vt $vt]) / $cells}]]
    figure ${label}_area_share [format %.3f [expr {[dict get $area_by_vt $vt] / $total_area}]]
}
set slvt_share [expr {double([dict get $by_vt SL]) / $cells}]
verdict slvt_share [expr {$slvt_share <= $slvt_limit && [llength $other_cells] == 0}] \
    [format "%.1f%% of %d cells, at most %.0f%%, %d cells of no known threshold" \
        [expr {100 * $slvt_share}] $cells [expr {100 * $slvt_limit}] [llength $other_cells]]

# Synthesized netlist
# Kept modules (the synchronizers) are expanded into the design's own counts.
set modules [dict create]
set module ""
set file [open $::env(NETLIST)]
while {[gets $file line] >= 0} {
    if {[regexp {^module\s+([^\s(]+)} $line -> name]} {
        set module $name
        dict set modules $module {}
    } elseif {[string match endmodule* $line]} {
        set module ""
    } elseif {$module ne "" && [regexp {^\s+(\S+)\s+\S+\s*\($} $line -> cell]} {
        dict lappend modules $module $cell
    }
}
close $file
if {![dict exists $modules $design]} {
    verdict netlist 0 "module $design not found in $::env(NETLIST)"
    puts "Cell figures: $failures failed"
    exit 1
}

proc expand {module depth} {
    global modules
    set leaves {}
    foreach cell [dict get $modules $module] {
        if {[dict exists $modules $cell] && $depth < 8} {
            lappend leaves {*}[expand $cell [expr {$depth + 1}]]
        } else {
            lappend leaves $cell
        }
    }
    return $leaves
}

set synth_gates 0
set synth_flops 0
set unknown {}
set floorplan_area 0.0
foreach cell [dict get $modules $design] {
    if {[string match ICG* $cell]} {
        incr synth_gates
    } elseif {[scan_twin $cell] ne ""} {
        incr synth_flops
    }
}
foreach cell [expand $design 0] {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
        lappend unknown $cell
        continue
    }
    set floorplan_area [expr {$floorplan_area + [master_area $master]}]
}
# Flops of the design's own module are counted at the size of their scan twins.
foreach cell [dict get $modules $design] {
    set twin [scan_twin $cell]
    if {$twin ne ""} {
        set floorplan_area [expr {$floorplan_area - [master_area [$db findMaster $cell]] + [master_area [$db findMaster $twin]]}]
    }
}

# Clock gates and scan flops
figure clock_gates $clock_gates
figure clock_gates_synthesized $synth_gates
verdict clock_gates [expr {$clock_gates > 0 && $clock_gates == $synth_gates}] \
    "$clock_gates placed, $synth_gates in the synthesized netlist"
figure scan_flops $scan_flops
figure flops_synthesized $synth_flops
verdict scan_flops [expr {$scan_flops > 0 && $scan_flops == $synth_flops}] \
    "$scan_flops placed, $synth_flops plain flops outside the synchronizers in the synthesized netlist"

# Utilization at the floorplan
# The synthesized cells and the macros over the core area, as the outline was sized.
if {[dict exists $settings OUTLINE_UTILIZATION]} {
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set utilization [expr {$floorplan_area / $core_area}]
    set planned [dict get $settings OUTLINE_UTILIZATION]
    figure floorplan_area_um2 [format %.1f $floorplan_area]
    figure core_area_um2 [format %.1f $core_area]
    figure floorplan_utilization [format %.3f $utilization]
    verdict floorplan_util [expr {abs($utilization - $planned) <= 0.01 && [llength $unknown] == 0}] \
        [format "%.3f, planned %.2f, %d cells of no known size" $utilization $planned [llength $unknown]]
}

# Outline and channels of a level that holds the cores
# The strip must be about four times taller than wide. The core's outline at 60% fixes the
# height at about 4.8 times the 230 um width, so 3.5 to 5.0 takes the planned strip with a
# few percent to spare, as the top's layout check does.
set cores {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "neuron_core"} {
        lappend cores $inst
    }
}
if {[llength $cores] > 0} {
    set die [$block getDieArea]
    set die_width [expr {double([$die dx]) / $dbu}]
    set die_height [expr {double([$die dy]) / $dbu}]
    set aspect [expr {$die_height / $die_width}]
    figure die_um [format "%.3f x %.3f" $die_width $die_height]
    verdict aspect [expr {$aspect >= 3.5 && $aspect <= 5.0}] \
        [format "height %.2f times the width, between 3.5 and 5.0" $aspect]

    # Plain channels lie between pairs of cores that stand one above the other.
    set rows [dict create]
    foreach inst $cores {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [$box yMax]
    }
    set starts [lsort -integer [dict keys $rows]]
    set channels {}
    for {set index 1} {$index < [llength $starts]} {incr index} {
        set below [tcl::mathfunc::max {*}[dict get $rows [lindex $starts [expr {$index - 1}]]]]
        lappend channels [expr {double([lindex $starts $index] - $below) / $dbu}]
    }
    if {[llength $cores] != 8 || [llength $channels] != 3} {
        verdict channel_width 0 "[llength $cores] cores in [llength $starts] rows, want 8 in 4"
    } else {
        figure channels_um [join [lmap width $channels {format %.3f $width}]]
        verdict channel_width [expr {[tcl::mathfunc::min {*}$channels] > 0 && [tcl::mathfunc::max {*}$channels] <= 12.0}] \
            [format "widest %.3f um of %s, at most 12" [tcl::mathfunc::max {*}$channels] \
                [join [lmap width $channels {format %.2f $width}] ", "]]
    }
}

if {$failures > 0} {
    puts "Cell figures: $failures failed"
    exit 1
}
puts "Cell figures: all passed"
