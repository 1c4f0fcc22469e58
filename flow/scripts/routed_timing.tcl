# Timing of the routed level in one mode and corner, for the flow's last reading
#
# The flow's own reports load both corners in one session, where the port delays count from one
# register for both corners. This reading takes one corner and one mode's constraints a session,
# as sign-off does, and writes each endpoint's worst slack to TIMING_OUT.

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)

# Libraries of the corner
# The clock gates' arc from CLK to GCLK is conditioned on ENA or SE high, which the timer
# reads as passing no rising edge once case analysis holds either at 1, and would leave the
# gated registers untimed in shift mode. A copy without the condition is read instead.
file mkdir $::env(TIMING_LIBS)
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib.gz
    }
    set name asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    set source [open $platform/lib/NLDM/$name]
    set text [read $source]
    close $source
    set conditions [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$} $text "" text]
    if {$conditions == 0} {
        error "routed timing: no clock gate condition in $name"
    }
    set copy [open $::env(TIMING_LIBS)/$name w]
    puts -nonewline $copy $text
    close $copy
    read_liberty $::env(TIMING_LIBS)/$name
}
foreach library $::env(TIMING_BLOCK_LIBS) {
    read_liberty $library
}
read_db $::env(TIMING_DB)

# Extraction of flow/scripts/routed_extract.tcl, one for every corner, since the rules have one
read_spef $::env(TIMING_SPEF)

# Constraints of the mode
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# Register that each clock's port delays count from, for comparison with sign-off's
foreach clock [all_clocks] {
    set side [at_mean_arrival $clock]
    set index [lsearch -exact $side -reference_pin]
    if {$index >= 0} {
        set pin [lindex $side [expr {$index + 1}]]
        puts [format "port reference %s: %s at %.1f ps, mean %.1f ps" [get_name $clock] [get_full_name $pin] \
            [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}] \
            [mean_clock_arrival $clock]]
    }
}

# Every endpoint's worst slack
set out [open $::env(TIMING_OUT).part w]
foreach {check side} {setup max hold min} {
    set count 0
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 \
            -unique_paths_to_endpoint] {
        set pin [get_property $path_end endpoint]
        puts $out [format "%s\t%s\t%.3f" $check [get_full_name $pin] [expr {[$path_end slack] * 1e12}]]
        incr count
    }
    if {$count == 0} {
        error "routed timing: no $check endpoints in $mode at $corner"
    }
}
close $out
file rename -force $::env(TIMING_OUT).part $::env(TIMING_OUT)
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
