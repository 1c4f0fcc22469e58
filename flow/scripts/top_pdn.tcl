# Power grid of the strip: rails and M5 where the top has cells, M6 and M7 over the cores, and an M8/M9 mesh over all
#
# Sign-off draws each core's current from the middle and both ends of every M5 strap of the
# core, and each M5 to M6 via has only two cuts (5.9 ohm). So the M6 straps over a core lie in
# dense bands on those three lines, an M7 strap stands over every M5 strap to feed them, and M8
# and M9 take the bumps' current across the die. M8 and M9 carry nothing else, and M9 takes the bumps.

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
# The core's M5 straps come in pairs every 5.4 um, ground first in R0 and power first when
# mirrored, so each orientation has its own grid. Each M7 pair covers one M5 pair.
set halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
set band_pairs 9
set band_pitch 0.768
foreach {orient first m7_offset} {R0 GROUND 1.156 MY POWER 1.004} {
    set grid cores_$orient
    define_pdn_grid -name $grid -voltage_domains CORE -macro -cells neuron_core -orient $orient -halo $halo
    add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset $m7_offset -starts_with $first

    # Bands on the bottom end, the middle and the top end of the M5 straps
    add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch $band_pitch -offset 0.012 \
        -number_of_straps $band_pairs -starts_with GROUND
    add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch $band_pitch \
        -offset [expr {131.625 - 4 * $band_pitch}] -number_of_straps $band_pairs -starts_with POWER
    add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch $band_pitch \
        -offset [expr {263.238 - 0.384 - 8 * $band_pitch}] -number_of_straps $band_pairs -starts_with POWER

    add_pdn_connect -grid $grid -layers {M5 M6}
    add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid $grid -layers {M7 M8}
}
