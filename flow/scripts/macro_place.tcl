# Macro placement from the data flow
#
# West edge: the four synapse memories in two columns of two, pins facing east, with a
# pin-access channel between the columns. Middle: the eight banks in two stacks of four,
# facing each other across the crossbar. Spine side (east): the two lookup memories facing
# each other in the north-east corner, and the last-sent memory in the south-east corner
# facing west. All macros are fixed, so the macro placer leaves them as they are.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# Macro origins snap to 0.432 um from the core's west edge in x (sites) and to 2.16 um in y (rows and M4 tracks).
proc snap {value step {origin 0.0}} {
    return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place_at {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

proc macro_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set dbu [[ord::get_db_block] getDefUnits]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Synapse columns
# The macros block M1 to M4, so the corridor between the two memories of a column is the
# way east for the signals of the west column's pins.
lassign [macro_size fakeram_256x128] synapse_w synapse_h
set synapse [macros_of fakeram_256x128]
set synapse_gap $::env(SYNAPSE_CORRIDOR)
set column_h [expr {2 * $synapse_h + $synapse_gap}]
set column_y [snap [expr {($core_y0 + $core_y1 - $column_h) / 2}] 2.16]
set west_x [snap $core_x0 0.432 $core_x0]
set inner_x [snap [expr {$west_x + $synapse_w + $::env(SYNAPSE_CHANNEL)}] 0.432 $core_x0]
foreach inst $synapse x [list $west_x $west_x $inner_x $inner_x] row {0 1 0 1} {
    place_at $inst $x [snap [expr {$column_y + $row * ($synapse_h + $synapse_gap)}] 2.16] MY
}

# Bank stacks
# The east stack leaves a band along the pins for the event FIFOs, the ring node and the sweep.
# Corridors between the banks let the lanes reach the crossbar and the sweep reach the banks.
lassign [macro_size fakeregfile_64x64] bank_w bank_h
set banks [macros_of fakeregfile_64x64]
set stack_gap $::env(BANK_CORRIDOR)
set stack_h [expr {4 * $bank_h + 3 * $stack_gap}]
set stack_y [snap [expr {($core_y0 + $core_y1 - $stack_h) / 2}] 2.16]
set east_band 12.0
set east_stack_x [snap [expr {$core_x1 - $east_band - $bank_w}] 0.432 $core_x0]
set west_stack_x [snap [expr {$east_stack_x - $::env(CROSSBAR_CHANNEL) - $bank_w}] 0.432 $core_x0]
foreach inst $banks index {0 1 2 3 4 5 6 7} {
    set y [snap [expr {$stack_y + ($index % 4) * ($bank_h + $stack_gap)}] 2.16]
    if {$index < 4} {
        place_at $inst $west_stack_x $y MY
    } else {
        place_at $inst $east_stack_x $y R0
    }
}

# Lookup pair in the north-east corner
lassign [macro_size fakeram_256x64] lookup_w lookup_h
set lookups [macros_of fakeram_256x64]
set lookup_y [snap [expr {$core_y1 - $lookup_h - 1.08}] 2.16]
set lookup_east_x [snap [expr {$core_x1 - $lookup_w}] 0.432 $core_x0]
if {$lookup_east_x + $lookup_w > $core_x1} {
    set lookup_east_x [expr {$lookup_east_x - 0.432}]
}
set lookup_west_x [snap [expr {$lookup_east_x - $::env(LOOKUP_CHANNEL) - $lookup_w}] 0.432 $core_x0]
place_at [lindex $lookups 0] $lookup_west_x $lookup_y MY
place_at [lindex $lookups 1] $lookup_east_x $lookup_y R0

# Last-sent memory in the south-east corner
lassign [macro_size fakeram7_128x64] last_w last_h
set last_x [snap [expr {$core_x1 - $last_w}] 0.432 $core_x0]
if {$last_x + $last_w > $core_x1} {
    set last_x [expr {$last_x - 0.432}]
}
set last_y [snap [expr {$core_y0 + 1.08}] 2.16]
foreach inst [macros_of fakeram7_128x64] {
    place_at $inst $last_x $last_y R0
}

# Synapse pin channel
# A partial blockage beside each pair of memories keeps half the channel free for the routes
# from the west column's pins. It stops 0.5 um short of the row ends, where the end caps
# stand, and leaves the corridor rows open.
foreach row {0 1} {
    set bottom [snap [expr {$column_y + $row * ($synapse_h + $synapse_gap)}] 2.16]
    set channel [odb::dbBlockage_create $block \
        [expr {round(($west_x + $synapse_w + $halo_x + 0.5) * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round(($inner_x - $halo_x - 0.5) * $dbu)}] [expr {round(($bottom + $synapse_h) * $dbu)}]]
    $channel setMaxDensity 50
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts [format "Macro %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    }
}
