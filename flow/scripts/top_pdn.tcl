# Power grid of the strip: rails and M5 where the top has cells, M6 and M7 over the cores, and an M8/M9 mesh over all
#
# Sign-off draws each core's current from the middle and both ends of every M5 strap of the
# core, and each M5 to M6 via has only two cuts (5.9 ohm). So the M6 straps over a core lie in
# dense bands on those three lines, M7 pairs join the bands to M8, and M8 and M9 take the bumps'
# current across the die. M8 and M9 carry nothing else, and M9 takes the bumps.

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strip
# M6 to M7 vias at the default pitch break the cut spacing, and so do M8 to M9 vias: both get a fixed pitch.
define_pdn_grid -name strip -voltage_domains CORE -pins M9
add_pdn_stripe -grid strip -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid strip -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid strip -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid strip -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid strip -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid strip -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0
add_pdn_stripe -grid strip -layer M9 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0
add_pdn_connect -grid strip -layers {M1 M2}
add_pdn_connect -grid strip -layers {M2 M5}
add_pdn_connect -grid strip -layers {M5 M6}
add_pdn_connect -grid strip -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid strip -layers {M7 M8}
add_pdn_connect -grid strip -layers {M8 M9} -cut_pitch 0.114

# Cores
# The core's M5 straps come in pairs every 2.52 um, ground first in R0 and power first when
# mirrored, so each orientation has its own grid. The M7 pairs stand every 5.4 um from the
# core's first M5 pair and line up with an M5 pair only every 37.8 um, three times across a
# core. Elsewhere the current reaches the M5 straps along the M6 bands. Offsets count to the
# middle of the first strap, from the core's lower left corner.
proc core_supply_taps {} {
    set db [ord::get_db]
    set master [$db findMaster neuron_core]
    set dbu [[$db getTech] getDbUnitsPerMicron]
    set taps [dict create height [expr {double([$master getHeight]) / $dbu}] \
        width [expr {double([$master getWidth]) / $dbu}]]
    foreach mterm [$master getMTerms] {
        set net [$mterm getName]
        if {$net ni {VDD VSS}} { continue }
        set xs {}
        set ys {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M5"} { continue }
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            }
        }
        set xs [lsort -real $xs]
        dict set taps $net [lindex $xs 0]
        dict set taps ${net}_last [lindex $xs end]
        dict set taps bottom [lindex [lsort -real $ys] 0]
        dict set taps top [lindex [lsort -real $ys] end]
    }
    return $taps
}

set taps [core_supply_taps]
set pair_x [expr {([dict get $taps VDD] + [dict get $taps VSS]) / 2.0}]
set pair_x_mirrored [expr {[dict get $taps width] - ([dict get $taps VDD_last] + [dict get $taps VSS_last]) / 2.0}]
set middle [expr {[dict get $taps height] / 2.0}]

# The two M7 straps of a pair stand 0.32 um either side of the middle of the core's first M5 pair.
set m7_half_pair [expr {0.544 / 2 + 0.096 / 2}]
set halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"

# Bands of 9 straps a net, power and ground alternating at 0.384 um: ground on the ends of
# the straps and power on their middle
set band_pairs 9
set band_pitch 0.768
foreach {orient first x} [list R0 GROUND $pair_x MY POWER $pair_x_mirrored] {
    set grid cores_$orient
    define_pdn_grid -name $grid -voltage_domains CORE -macro -cells neuron_core -orient $orient -halo $halo
    add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 \
        -offset [expr {$x - $m7_half_pair}] -starts_with $first

    add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch $band_pitch \
        -offset [dict get $taps bottom] -number_of_straps $band_pairs -starts_with GROUND
    add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch $band_pitch \
        -offset [expr {$middle - 4 * $band_pitch}] -number_of_straps $band_pairs -starts_with POWER
    add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch $band_pitch \
        -offset [expr {[dict get $taps top] - $band_pitch / 2 - 8 * $band_pitch}] \
        -number_of_straps $band_pairs -starts_with POWER

    add_pdn_connect -grid $grid -layers {M5 M6}
    add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid $grid -layers {M7 M8}
}
