# Cut resistance for OpenROAD's extraction
#
# OpenROAD's extraction takes each cut's resistance from the technology, whose LEF gives none, so
# every via would read as a short. Sign-off sets the platform's values for vias (setRC.tcl, in
# kilohms) on the cut layers in ohms, and the flow's last reading does the same.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set cuts 0
foreach line [split [read $rc_file] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
        set layer [[ord::get_db_tech] findLayer $via]
        if {$layer eq "NULL"} {
            error "via resistance: no layer $via"
        }
        $layer setResistance [expr {$kilohms * 1000.0}]
        incr cuts
    }
}
close $rc_file
if {$cuts == 0} {
    error "via resistance: no via values in $::env(PLATFORM_DIR)/setRC.tcl"
}
puts "via resistance: $cuts cut layers"
