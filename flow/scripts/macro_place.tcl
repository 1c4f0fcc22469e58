# Macro placement from the data flow
#
# West edge: three synapse memories in one column, pins facing east, and the fourth beside
# the top one across a pin channel, also facing east. Middle: the eight banks in two stacks
# of four, facing each other across the crossbar. Spine side (east): the two lookup memories
# facing each other in the north-east corner, and the last-sent memory in the south-east
# corner facing west. All macros are fixed, so the macro placer leaves them as they are.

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

# Synapse memories
# The macros block M1 to M4. A column on the west edge with its pins facing east blocks no
# route, since nothing lies west of it; a second column of two cut the core's east-west
# routing to one corridor and overflowed. So three memories stand in the column and only
# the fourth stands inside the core, beside the top one.
lassign [macro_size fakeram_256x128] synapse_w synapse_h
set synapse [macros_of fakeram_256x128]
set synapse_gap $::env(SYNAPSE_GAP)
set column_h [expr {3 * $synapse_h + 2 * $synapse_gap}]
set column_y [snap [expr {($core_y0 + $core_y1 - $column_h) / 2}] 2.16]
set column_top [expr {[snap [expr {$column_y + 2 * ($synapse_h + $synapse_gap)}] 2.16] + $synapse_h}]
if {$column_y < $core_y0 || $column_top > $core_y1} {
    error [format "synapse column from %.2f to %.2f um leaves the core (%.2f to %.2f um)" \
        $column_y $column_top $core_y0 $core_y1]
}
set west_x [snap $core_x0 0.432 $core_x0]
foreach inst [lrange $synapse 0 2] row {0 1 2} {
    place_at $inst $west_x [snap [expr {$column_y + $row * ($synapse_h + $synapse_gap)}] 2.16] MY
}

# The fourth memory stands 8.64 um below the column's top. The strip above it is the pin
# channel's way east; at 2 um it overflowed in global routing.
set inner_x [snap [expr {$west_x + $synapse_w + $::env(SYNAPSE_CHANNEL)}] 0.432 $core_x0]
set inner_y [snap [expr {$column_top - $synapse_h - 8.64}] 2.16]
place_at [lindex $synapse 3] $inner_x $inner_y MY

# Bank stacks
# The bank pipelines and the sweep belong in the crossbar channel, between the pins of both
# stacks. The east stack therefore leaves only a narrow band along the spine edge: with a
# 12 um band the placer split the sweep and some bank registers across the east stack, and
# their wires overflowed its corridors. Corridors between the banks let the lanes reach the
# crossbar.
lassign [macro_size fakeregfile_64x64] bank_w bank_h
set banks [macros_of fakeregfile_64x64]
set stack_gap $::env(BANK_CORRIDOR)
set stack_h [expr {4 * $bank_h + 3 * $stack_gap}]
set stack_y [snap [expr {($core_y0 + $core_y1 - $stack_h) / 2}] 2.16]
set east_band 4.0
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
# A partial blockage between the top memory and the fourth keeps half the channel free for
# the routes from the top memory's pins. It stops 0.5 um short of the row ends, where the
# end caps stand.
set channel [odb::dbBlockage_create $block \
    [expr {round(($west_x + $synapse_w + $halo_x + 0.5) * $dbu)}] [expr {round($inner_y * $dbu)}] \
    [expr {round(($inner_x - $halo_x - 0.5) * $dbu)}] [expr {round(($inner_y + $synapse_h) * $dbu)}]]
$channel setMaxDensity 50

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts [format "Macro %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    }
}
