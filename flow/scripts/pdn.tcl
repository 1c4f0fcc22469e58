# Power grid of the core: rails on M1 and M2, straps on M5 as the block's supply pins

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap pitch and offset
# The register-file banks draw the densest current, and it reaches their M4 supply pins only
# through the vias of the straps that cross them, so a strap pair stands over the middle of
# every bank. The two bank columns are 30.24 um apart, twelve pitches of 2.52 um, and the
# offset puts a pair's middle on the west column. At 5.4 um the banks dropped about 1% at
# sign-off and the cells beside them up to 0.77%.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_x0 [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 2.52
set bank_middles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        set box [$inst getBBox]
        lappend bank_middles [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
}
set pair_middle [expr {($strap_width + $strap_spacing) / 2}]
set strap_offset [expr {fmod([tcl::mathfunc::min {*}$bank_middles] - $core_x0 - $pair_middle, $strap_pitch)}]
set strap_offset [expr {round($strap_offset * $dbu) / double($dbu)}]
foreach middle [lsort -real -unique $bank_middles] {
    set miss [expr {fmod($middle - $core_x0 - $pair_middle - $strap_offset, $strap_pitch)}]
    if {abs($miss) > 0.01 && abs($miss - $strap_pitch) > 0.01} {
        puts "Warning: no strap pair over the banks at x = $middle um (off by [format %.3f $miss] um)"
    }
}

# Standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Memories
# Their supply runs on M4 inside the macro. The core's M5 straps cross them and drop vias onto
# it; straps of the macro grid's own would end at its halo, apart from the rest of the grid.
set memories {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && $master ni $memories} {
        lappend memories $master
    }
}
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memories \
    -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid memories -layers {M4 M5}
