# Cores in four mirrored pairs, stations beside their pairs
#
# Pair k is u_core(2k) on the west, as drawn, and u_core(2k+1) on the east, mirrored, so both
# face the spine with their pin edge. u_station0, the ring head and the reset synchronizers
# stand in the south band beside the ports, and u_station1 to u_station3 in the spine beside
# their pairs. The cores are fixed, so the macro placer leaves them as they are.

source [file join [file dirname [info script]] top_geometry.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set geometry [strip_geometry]
dict with geometry {}
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

proc micron_box {x0 y0 x1 y1} {
    set dbu [[ord::get_db_block] getDefUnits]
    return [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                 [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
}

# Cores
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "neuron_core"} {
        continue
    }
    if {![regexp {^u_core(\d)$} [$inst getName] -> index]} {
        utl::error FLW 11 "Unexpected core instance [$inst getName]"
    }
    set y [lindex $pair_y [expr {$index / 2}]]
    if {$index % 2 == 0} {
        place_macro -macro_name [$inst getName] -location [list $west_x $y] -orientation R0
    } else {
        place_macro -macro_name [$inst getName] -location [list $east_x $y] -orientation MY
    }
    $inst setPlacementStatus FIRM
}

# Station regions
# Inclusive regions: the members must stay inside, and repeaters may join them there. Each spine
# station stands level with the middle of its pair; left free, it slid down towards the station
# below and stretched its own loops over the pair's height.
set spine_x0 [expr {$west_x + $core_w + $halo_x}]
set spine_x1 [expr {$east_x - $halo_x}]
set regions [dict create south_band [list $core_x0 $core_y0 $core_x1 [expr {$band - $halo_y}]]]
foreach pair {1 2 3} {
    set middle [expr {[lindex $pair_y $pair] + $core_h / 2}]
    dict set regions station$pair [list $spine_x0 [expr {$middle - $::env(STATION_HEIGHT) / 2}] \
        $spine_x1 [expr {$middle + $::env(STATION_HEIGHT) / 2}]]
}
set members [dict create \
    south_band {u_station0 u_ring_head u_rst_sync u_ring_rst_sync} \
    station1 {u_station1} station2 {u_station2} station3 {u_station3}]

dict for {name box} $regions {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[micron_box {*}$box]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        set inst_name [$inst getName]
        foreach prefix [dict get $members $name] {
            if {[string first "$prefix." $inst_name] == 0 || [string first "$prefix/" $inst_name] == 0} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    if {$count == 0} {
        utl::error FLW 12 "Region $name has no members"
    }
    puts [format "Region %s: %d cells in %s um" $name $count [join [lmap v $box {format %.2f $v}]]]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts [format "Macro %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    }
}
