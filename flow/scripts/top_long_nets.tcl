# Signal nets whose pins span more than a given distance, in microns

proc long_nets {min_span} {
    set block [ord::get_db_block]
    set limit [expr {round($min_span * [$block getDefUnits])}]
    set names {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set box [$net getTermBBox]
        if {[$box getDX] > $limit || [$box getDY] > $limit} {
            lappend names [$net getName]
        }
    }
    return $names
}
