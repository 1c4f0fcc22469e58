# Flat timing of kasai_nc with the eight routed cores, one corner and one mode a session

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set core_results $::env(CORE_RESULTS)
set top_results $::env(TOP_RESULTS)
set repo [file normalize [file dirname [info script]]/..]
file mkdir $out
if {[info commands set_thread_count] ne ""} { set_thread_count $::env(FLAT_THREADS) }

# Libraries
# The memories have a typical view only, which serves both corners as in the flow.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {SS SS FF FF} $corner]
foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $process]
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeram7_128x64} {
    read_liberty $lib_dir/$macro.lib
}

# Netlists and parasitics
# The platform's extraction rules hold one RC corner, so both corners read the same SPEF.
read_verilog $core_results/6_final.v
read_verilog $top_results/6_final.v
link_design kasai_nc
set cores [lsort [lmap cell [get_cells u_core*] { get_full_name $cell }]]
read_spef $top_results/6_final.spef
foreach core $cores {
    read_spef -path $core $core_results/6_final.spef
}

# Constraints
set ::clock_tree_built 1
read_sdc $repo/constraints/kasai_nc_$mode.sdc
set_propagated_clock [all_clocks]
# The top's constraints leave out the clock crossing inside the cores, which flat timing sees.
# The core's own bounds on it are applied here, to every core.
set_max_delay 680 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 680 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Summary
set digits 1
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set summary [open $out/summary.txt w]
puts $summary [format "%-6s %-3s setup_wns %8.1f setup_tns %10.1f hold_wns %8.1f hold_tns %10.1f" \
    $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
foreach clock {clk ring_clk} {
    set reference [array names ::clock_arrival::chosen $clock,*]
    puts $summary "reference $clock [string range [lindex $reference 0] [string length $clock,] end]"
}
close $summary

# Worst paths, whole design and across the core boundary
set boundary_pins [get_pins -hierarchical u_core*/event_* ]
set ring_pins [get_pins -hierarchical {u_core*/ring_in_* u_core*/ring_out_*}]
sta::redirect_file_begin $out/worst_paths.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits $digits
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits $digits
report_checks -path_delay max -digits $digits -fields {fanout cap slew}
report_checks -path_delay min -digits $digits
sta::redirect_file_end
sta::redirect_file_begin $out/boundary_paths.rpt
report_checks -path_delay max -through [concat $boundary_pins $ring_pins] -group_path_count 20 -endpoint_path_count 1 -format end -digits $digits
report_checks -path_delay min -through [concat $boundary_pins $ring_pins] -group_path_count 20 -endpoint_path_count 1 -format end -digits $digits
report_checks -path_delay max -through [concat $boundary_pins $ring_pins] -digits $digits -fields {fanout cap slew}
report_checks -path_delay min -through [concat $boundary_pins $ring_pins] -digits $digits
sta::redirect_file_end

# Port registers of both levels
# Each group is the set of registers whose data or output pins meet one bus of the hop.
foreach cell [all_registers -cells] { set register([get_full_name $cell]) $cell }
proc register_of {pin} {
    if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} { return "" }
    if {[info exists ::register([get_full_name $cell])]} { return [get_full_name $cell] }
    return ""
}
proc registers_from {pins} {
    set found {}
    foreach pin [get_fanout -from $pins -endpoints_only -flat] {
        set cell [register_of $pin]
        if {$cell ne ""} { lappend found $cell }
    }
    return [lsort -unique $found]
}
proc registers_to {pins} {
    set found {}
    foreach pin [get_fanin -to $pins -startpoints_only -flat] {
        set cell [register_of $pin]
        if {$cell ne ""} { lappend found $cell }
    }
    return [lsort -unique $found]
}
proc clock_pins {cells} {
    set found {}
    foreach cell $cells {
        foreach pin [get_pins -of_objects $::register($cell) -filter "direction == input"] {
            if {[get_property $pin is_register_clock]} { lappend found $pin }
        }
    }
    return $found
}
# Rising clock arrival at each register, midway between early and late as sign-off takes it
proc insertion {pins} {
    set times {}
    foreach pin $pins {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} continue
        lappend times [expr {($late + $early) / 2.0}]
    }
    if {![llength $times]} { return {} }
    list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set groups {}
foreach core $cores {
    regexp {u_core(\d+)} $core -> index
    set station u_station[expr {$index / 2}]
    dict set groups "$core event_in" [registers_from [get_pins $core/event_in_*]]
    dict set groups "$core event_out" [registers_to [get_pins $core/event_out_*]]
    dict set groups "$core ring_in" [registers_from [get_pins $core/ring_in_*]]
    dict set groups "$core ring_out" [registers_to [get_pins $core/ring_out_*]]
    dict set groups "$station to $core" [registers_to [get_pins "$core/event_in_* $core/event_out_ready"]]
    dict set groups "$station from $core" [registers_from [get_pins "$core/event_out_valid $core/event_out_data* $core/event_in_ready"]]
}
dict set groups "u_ring_head to u_core0" [registers_to [get_pins u_core0/ring_in_*]]
dict set groups "u_ring_head from u_core7" [registers_from [get_pins u_core7/ring_out_*]]
dict set groups "u_station0 ingress port" [registers_from [get_ports {ingress_valid ingress_data[*] egress_ready}]]
dict set groups "u_station0 egress port" [registers_to [get_ports {egress_valid egress_data[*] ingress_ready}]]

set file [open $out/port_registers.txt w]
puts $file [format "%-28s %-8s %5s %9s %9s %9s %7s" group clock count min_ps max_ps mean_ps spread]
dict for {name cells} $groups {
    set pins [clock_pins $cells]
    if {![llength $pins]} { puts $file [format "%-28s %-8s %5d" $name - 0]; continue }
    set clock [get_full_name [lindex [get_property [lindex $pins 0] clocks] 0]]
    set times [insertion $pins]
    if {![llength $times]} { puts $file [format "%-28s %-8s %5d  no arrival" $name $clock [llength $pins]]; continue }
    lassign $times low high mean
    puts $file [format "%-28s %-8s %5d %9.1f %9.1f %9.1f %7.1f" $name $clock [llength $pins] $low $high $mean [expr {$high - $low}]]
}
close $file

# Spine and ring segments
# A segment runs from its launching registers or pins to its capturing ones. Its nets are
# those on both cones, kept for the bus plan's layer count.
proc registers_in {prefix} {
    lmap name [lsort [array names ::register $prefix.*]] { set ::register($name) }
}
proc output_pins {cells} {
    get_pins -of_objects $cells -filter "direction == output"
}
proc data_pins {cells} {
    set found {}
    foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
        if {![get_property $pin is_register_clock]} { lappend found $pin }
    }
    return $found
}
proc segment_slack {side args} {
    set ends [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} { return "-" }
    format %.1f [get_property [lindex $ends 0] slack]
}
proc segment_nets {launch capture} {
    set ahead {}
    foreach pin [get_fanout -from $launch -flat] {
        if {![catch {get_full_name $pin} name]} { dict set ahead $name 1 }
    }
    set nets {}
    foreach pin [get_fanin -to $capture -flat] {
        if {[catch {get_full_name $pin} name] || ![dict exists $ahead $name]} continue
        if {[catch {get_full_name [get_nets -of_objects $pin]} name]} continue
        if {![string match u_core* $name]} { dict set nets $name 1 }
    }
    dict keys $nets
}

set segments {}
set event_in_ports [get_ports {ingress_valid ingress_data[*] egress_ready}]
set event_out_ports [get_ports {ingress_ready egress_valid egress_data[*]}]
set station0 [registers_in u_station0]
lappend segments [list "ingress port to u_station0" $event_in_ports -from $event_in_ports [data_pins $station0] -to $station0]
lappend segments [list "u_station0 to egress port" [output_pins $station0] -from $station0 $event_out_ports -to $event_out_ports]
for {set index 0} {$index < 3} {incr index} {
    set lower [registers_in u_station$index]
    set upper [registers_in u_station[expr {$index + 1}]]
    lappend segments [list "u_station$index to u_station[expr {$index + 1}]" [output_pins $lower] -from $lower [data_pins $upper] -to $upper]
    lappend segments [list "u_station[expr {$index + 1}] to u_station$index" [output_pins $upper] -from $upper [data_pins $lower] -to $lower]
}
foreach core $cores {
    regexp {u_core(\d+)} $core -> index
    set station [registers_in u_station[expr {$index / 2}]]
    set into [get_pins "$core/event_in_* $core/event_out_ready"]
    set back [get_pins "$core/event_out_valid $core/event_out_data* $core/event_in_ready"]
    lappend segments [list "u_station[expr {$index / 2}] to $core" [output_pins $station] -from $station $into -through $into]
    lappend segments [list "$core to u_station[expr {$index / 2}]" $back -through $back [data_pins $station] -to $station]
}
set head [registers_in u_ring_head]
set ring_in [get_pins u_core0/ring_in_*]
lappend segments [list "u_ring_head to u_core0" [output_pins $head] -from $head $ring_in -through $ring_in]
for {set index 0} {$index < 7} {incr index} {
    set from [get_pins u_core$index/ring_out_*]
    set to [get_pins u_core[expr {$index + 1}]/ring_in_*]
    lappend segments [list "u_core$index to u_core[expr {$index + 1}]" $from -through $from $to -through $to]
}
set ring_out [get_pins u_core7/ring_out_*]
lappend segments [list "u_core7 to u_ring_head" $ring_out -through $ring_out [data_pins $head] -to $head]

set table [open $out/segments.txt w]
set net_file [open $out/segment_nets.txt w]
puts $table [format "%-26s %6s %10s %10s" segment nets setup_ps hold_ps]
foreach segment $segments {
    lassign $segment name launch launch_option from capture capture_option to
    set setup [segment_slack max $launch_option $from $capture_option $to]
    set hold [segment_slack min $launch_option $from $capture_option $to]
    set nets [segment_nets $launch $capture]
    puts $table [format "%-26s %6d %10s %10s" $name [llength $nets] $setup $hold]
    puts $net_file "$name\t[join $nets \t]"
}
close $table
close $net_file

# Sign-off of this run
if {$setup_wns < 0 || $hold_wns < 0} {
    puts "flat timing $mode $corner: negative slack (setup $setup_wns, hold $hold_wns)"
    exit 1
}
puts "flat timing $mode $corner: met"
