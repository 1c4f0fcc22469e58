# Endpoint slacks of one stage's database, read as that stage of the flow read it
#
# Run through the flow's own run target, so that the Liberty of both corners, the platform's
# wire settings and the stage's written constraints load as in the stage itself. CORRELATION_DB
# and CORRELATION_SDC name the stage's files in RESULTS_DIR, CORRELATION_WIRES the parasitics
# (placement, global_routing or a SPEF file), CORRELATION_OUT the table. A line a check:
# setup or hold, endpoint pin, master, slack in ps.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CORRELATION_DB) $::env(CORRELATION_SDC)
set_propagated_clock [all_clocks]

# Parasitics
set wires $::env(CORRELATION_WIRES)
if {$wires eq "placement"} {
    estimate_parasitics -placement
} elseif {$wires eq "global_routing"} {
    if {![grt::have_routes]} {
        puts "correlation: $::env(CORRELATION_DB) holds no global routes"
        exit 1
    }
    estimate_parasitics -global_routing
} elseif {[file isfile $wires]} {
    read_spef $wires
} else {
    puts "correlation: no parasitics named $wires"
    exit 1
}

# Constraints read again on these wires, where asked
# The port delays then count from the registers' mean clock arrival on the layout at hand,
# not from the register that the stage chose when it wrote its constraints.
if {[info exists ::env(CORRELATION_READ_SDC)] && $::env(CORRELATION_READ_SDC) ne ""} {
    set ::clock_tree_built 1
    read_sdc $::env(CORRELATION_READ_SDC)
    set_propagated_clock [all_clocks]
}

# One path an endpoint
# Setup is read at the slow corner and hold at the fast one, as the repairs aim.
proc write_ends {out check side corner} {
    set count 0
    foreach path_end [find_timing_paths -path_delay $side -corner $corner -group_path_count 10000000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [get_property $path_end endpoint]
        set name [get_full_name $pin]
        if {[$pin is_top_level_port]} {
            set master port
        } else {
            set master [get_property [get_cells -of_objects $pin] ref_name]
        }
        puts $out [format "%s\t%s\t%s\t%.3f" $check $name $master [expr {[$path_end slack] * 1e12}]]
        incr count
    }
    return $count
}

set out [open $::env(CORRELATION_OUT).part w]
set setups [write_ends $out setup max slow]
set holds [write_ends $out hold min fast]
close $out
if {$setups == 0 || $holds == 0} {
    puts "correlation: no endpoints read ($setups setup, $holds hold)"
    exit 1
}
file rename -force $::env(CORRELATION_OUT).part $::env(CORRELATION_OUT)
puts "correlation: $setups setup and $holds hold endpoints"

# Paths of chosen endpoints, in full
if {[info exists ::env(CORRELATION_PATHS)] && $::env(CORRELATION_PATHS) ne ""} {
    set list [open $::env(CORRELATION_PATHS)]
    foreach line [split [string trim [read $list]] \n] {
        lassign $line check name
        set side [expr {$check eq "setup" ? "max" : "min"}]
        set corner [expr {$check eq "setup" ? "slow" : "fast"}]
        puts "correlation path: $check $name"
        report_checks -path_delay $side -corner $corner -to [concat [get_pins -quiet $name] [get_ports -quiet $name]] -format full_clock_expanded \
            -fields {slew cap fanout} -digits 2
    }
    close $list
}
