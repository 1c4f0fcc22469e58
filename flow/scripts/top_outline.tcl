# Outline of the strip from the core's abstract

source [file join [file dirname [info script]] top_geometry.tcl]
source [file join [file dirname [info script]] scan_common.tcl]

# Cells barred from the floorplan's repair
source [file join [file dirname [info script]] dont_use.tcl]

set geometry [strip_geometry]
dict with geometry {}

# Die and core
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_w $die_h]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]

# Cell area against the room for cells
# Flops are counted at the size of their scan twins, which replace them right after the floorplan.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set synchronizers [synchronizer_instances $::env(RESULTS_DIR)/1_2_yosys.v]
set cell_area 0.0
set cells 0
set cores 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr cores
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne "" && ![is_synchronizer [$inst getName] $synchronizers]} {
        set master [$db findMaster $twin]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
}
set free_area [expr {$die_w * $die_h - 8 * $core_w * $core_h}]

set report [open $::env(REPORTS_DIR)/2_outline.txt w]
puts $report [format "core_um %.3f x %.3f" $core_w $core_h]
puts $report [format "die_um %.3f x %.3f" $die_w $die_h]
puts $report [format "aspect %.2f" [expr {$die_h / $die_w}]]
puts $report [format "south_band_um %.2f" $band]
puts $report [format "spine_um %.3f" $spine]
puts $report [format "channel_um %.3f" $channel]
puts $report [format "pair_y_um %s" [join [lmap y $pair_y {format %.2f $y}]]]
puts $report [format "cores %d" $cores]
puts $report [format "cells %d" $cells]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "free_area_um2 %.1f" $free_area]
puts $report [format "cell_share_of_free_area %.3f" [expr {$cell_area / $free_area}]]
close $report
puts "Outline: die $::env(DIE_AREA), spine [format %.3f $spine], channels [format %.3f $channel]"
