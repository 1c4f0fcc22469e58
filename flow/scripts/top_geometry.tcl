# Strip geometry of kasai_nc, from the core's abstract and the flow's settings
#
# Cores stand on a grid of 0.432 um in x (sites and M5 tracks) and 2.16 um in y (rows and M4
# tracks), so that their pins fall on the top's tracks. The outline and the macro placement
# both call this, so that they agree.

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_near {value step} {
    return [expr {round($value / $step) * $step}]
}

proc strip_geometry {} {
    set db [ord::get_db]
    set master [$db findMaster neuron_core]
    if {$master eq "NULL"} {
        utl::error FLW 10 "The abstract of neuron_core is not loaded"
    }
    set dbu [[$db getTech] getDbUnitsPerMicron]
    set core_w [expr {double([$master getWidth]) / $dbu}]
    set core_h [expr {double([$master getHeight]) / $dbu}]

    # A margin keeps the ends of the supply straps inside the die.
    set margin_x [snap_up $::env(STRIP_MARGIN) 0.432]
    set margin_y [snap_up $::env(STRIP_MARGIN) 0.27]
    set west_x $margin_x
    set east_x [snap_up [expr {$west_x + $core_w + $::env(SPINE_WIDTH)}] 0.432]
    set band [snap_up [expr {$margin_y + $::env(SOUTH_BAND)}] 2.16]
    set pitch [snap_near [expr {$core_h + $::env(PAIR_CHANNEL)}] 2.16]
    set pair_y {}
    for {set pair 0} {$pair < 4} {incr pair} {
        lappend pair_y [expr {$band + $pair * $pitch}]
    }

    # Rows span whole sites, so the core area is a whole number of sites wide.
    set core_x1 [expr {$margin_x + [snap_up [expr {$east_x + $core_w - $margin_x}] 0.054]}]
    set core_y1 [expr {$margin_y + [snap_up [expr {[lindex $pair_y 3] + $core_h - $margin_y}] 0.27]}]
    set die_w [expr {$core_x1 + $margin_x}]
    set die_h [expr {$core_y1 + $margin_y}]

    return [dict create core_w $core_w core_h $core_h west_x $west_x east_x $east_x \
        band $band pitch $pitch pair_y $pair_y die_w $die_w die_h $die_h \
        core_x0 $margin_x core_y0 $margin_y core_x1 $core_x1 core_y1 $core_y1 \
        spine [expr {$east_x - $west_x - $core_w}] channel [expr {$pitch - $core_h}]]
}
