# Outline from the synthesized area at the planned utilization

source [file join [file dirname [info script]] scan_common.tcl]

# Cells barred from the floorplan's repair
source [file join [file dirname [info script]] dont_use.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set synchronizers [synchronizer_instances $::env(RESULTS_DIR)/1_2_yosys.v]

# Cell and macro area
# Flops are counted at the size of their scan twins, which replace them right after the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne "" && ![is_synchronizer [$inst getName] $synchronizers]} {
        set master [$db findMaster $twin]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Core and die
# The width is the strip's share; the height takes what the utilization leaves.
set row_height [expr {double([[$db findMaster $::env(TAP_CELL_NAME)] getHeight]) / $dbu}]
set margin $::env(OUTLINE_MARGIN)
set die_width $::env(OUTLINE_DIE_WIDTH)
set core_width [expr {$die_width - 2 * $margin}]
set core_area [expr {($cell_area + $macro_area) / $::env(OUTLINE_UTILIZATION)}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

set report [open $::env(REPORTS_DIR)/2_outline.txt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_um %.3f x %.3f" $core_width $core_height]
puts $report [format "die_um %.3f x %.3f" $die_width $die_height]
puts $report [format "utilization %.3f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report
puts "Outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
