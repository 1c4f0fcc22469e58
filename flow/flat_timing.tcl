# Flat timing of kasai_nc with the eight routed cores, one corner and one mode a session

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set core_results $::env(CORE_RESULTS)
set top_results $::env(TOP_RESULTS)
set core_parasitics $::env(CORE_PARASITICS)
set top_parasitics $::env(TOP_PARASITICS)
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
# Each corner reads the SPEF that sign-off extracted for it in its own run of each level.
set top_spef $top_parasitics/$corner.spef
set core_spef $core_parasitics/$corner.spef
foreach spef [list $top_spef $core_spef] {
    if {![file readable $spef]} { error "no parasitics at $spef: run sign-off of that level first" }
}
read_verilog $core_results/6_final.v
read_verilog $top_results/6_final.v
link_design kasai_nc
set cores [lsort [lmap cell [get_cells u_core*] { get_full_name $cell }]]
read_spef $top_spef
foreach core $cores {
    read_spef -path $core $core_spef
}

# Drivers without parasitics
# Both levels have drivers on nets without a load, which no SPEF annotates. The report fails
# the run on any other.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
set loaded {}
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    incr unannotated
    # A port's net has its name. A name that can't be found counts as loaded, a pin without a net not.
    if {[llength [get_ports -quiet $name]]} {
        set others [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]
    } else {
        set pin [sta::find_pin $name]
        set net [get_nets -quiet -of_objects $pin]
        set others [expr {$pin eq "NULL" ? 1 : [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    }
    if {$others > 0} { lappend loaded $name }
}
set file [open $out/parasitics.txt w]
puts $file "spef top $top_spef"
puts $file "spef core $core_spef"
puts $file "drivers_without_parasitics $unannotated with_loads [llength $loaded]"
foreach name $loaded { puts $file "loaded $name" }
close $file

# Constraints
# The SDC places each clock's port budget at the register nearest that clock's mean arrival,
# and sign-off of the top takes the mean over the top's own registers, because it sees the
# cores as macros. Read flat, the mean would also take in every register and memory of the
# eight cores. The cores' clock inputs are therefore cut while the SDC is read, so that the
# mean and the reference pin are the top's, and joined again before any timing is reported.
set core_clock_pins {}
foreach core $cores {
    foreach port {clk ring_clk} {
        lappend core_clock_pins {*}[get_pins -of_objects [get_nets $core/$port] -filter "direction == input"]
    }
}
if {[llength $core_clock_pins] != 2 * [llength $cores]} {
    error "expected one clock input behind each core clock port, found [llength $core_clock_pins]"
}
set_disable_timing $core_clock_pins

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so in shift mode every
# register behind a gate would go untimed, on both levels. SE only forces the gate open and
# the clock's arc through it is the same either way, so every SE is held at 0 for timing.
# OpenSTA warns (1521) at each gate in shift mode, where scan_en propagates a 1.
set gate_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *] -filter "name == SE"]
set_case_analysis 0 $gate_enables

set ::clock_tree_built 1
read_sdc $repo/constraints/kasai_nc_$mode.sdc
set_propagated_clock [all_clocks]
foreach clock {clk ring_clk} { set top_mean($clock) [mean_clock_arrival $clock] }
unset_disable_timing $core_clock_pins
foreach clock {clk ring_clk} { set flat_mean($clock) [mean_clock_arrival $clock] }

# The top's constraints leave out the clock crossing inside the cores, which flat timing sees.
# The core's own bounds on it are applied here, to every core.
set_max_delay 680 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 680 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Reference pins as applied
write_sdc $out/constraints.sdc
set applied [open $out/constraints.sdc]
set references {}
foreach line [split [read $applied] \n] {
    if {[regexp {^set_input_delay .*-clock \[get_clocks \{([^\}]+)\}\] .*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
        dict set references $clock $pin 1
    }
}
close $applied
foreach clock {clk ring_clk} {
    if {![dict exists $references $clock] || [dict size [dict get $references $clock]] != 1} {
        error "$clock: expected one reference pin in the applied constraints, found [expr {[dict exists $references $clock] ? [dict keys [dict get $references $clock]] : {none}}]"
    }
    set reference($clock) [lindex [dict keys [dict get $references $clock]] 0]
    if {[string match u_core* $reference($clock)]} {
        error "$clock: the port reference $reference($clock) lies in a core"
    }
}

# Summary
set digits 1
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set summary [open $out/summary.txt w]
puts $summary [format "%-6s %-3s setup_wns %8.1f setup_tns %10.1f hold_wns %8.1f hold_tns %10.1f" \
    $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
set unclocked 0
foreach pin [all_registers -clock_pins] {
    if {![llength [get_property $pin clocks]]} { incr unclocked }
}
puts $summary "unclocked registers $unclocked of [llength [all_registers -clock_pins]]"
foreach clock {clk ring_clk} {
    set pin [get_pins $reference($clock)]
    set at [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    puts $summary [format "reference %-8s at %7.1f top_mean %7.1f flat_mean %7.1f pin %s" \
        $clock $at $top_mean($clock) $flat_mean($clock) $reference($clock)]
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
    if {[catch {get_cells -of_objects $pin} cell] || $cell eq "" || [catch {get_full_name $cell} name]} { return "" }
    if {[info exists ::register($name)]} { return $name }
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
proc clock_names {pins} {
    set names {}
    foreach pin $pins {
        foreach clock [get_property $pin clocks] { lappend names [get_name $clock] }
    }
    lsort -unique $names
}
# Rising clock arrival at each register, midway between early and late as sign-off takes it.
# A pin that the clock doesn't reach reads infinite; such pins are counted apart.
proc insertion {pins} {
    set times {}
    foreach pin $pins {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {[catch {expr {abs($late) < 1e6 && abs($early) < 1e6}} finite] || !$finite} continue
        lappend times [expr {($late + $early) / 2.0}]
    }
    return $times
}

set groups {}
set ring_capture {}
foreach core $cores {
    regexp {u_core(\d+)} $core -> index
    set station u_station[expr {$index / 2}]
    dict set groups "$core event_in" [registers_from [get_pins $core/event_in_*]]
    dict set groups "$core event_out" [registers_to [get_pins $core/event_out_*]]
    dict set groups "$core ring_in" [registers_from [get_pins $core/ring_in_*]]
    dict set groups "$core ring_out" [registers_to [get_pins $core/ring_out_*]]
    dict set groups "$station to $core" [registers_to [get_pins "$core/event_in_* $core/event_out_ready"]]
    dict set groups "$station from $core" [registers_from [get_pins "$core/event_out_valid $core/event_out_data* $core/event_in_ready"]]
    dict set ring_capture $core [lmap name [dict get $groups "$core ring_in"] { if {![string match $core/* $name]} continue; set name }]
}
dict set groups "u_ring_head to u_core0" [registers_to [get_pins u_core0/ring_in_*]]
dict set groups "u_ring_head from u_core7" [registers_from [get_pins u_core7/ring_out_*]]
dict set groups "u_station0 ingress port" [registers_from [get_ports {ingress_valid ingress_data[*] egress_ready}]]
dict set groups "u_station0 egress port" [registers_to [get_ports {egress_valid egress_data[*] ingress_ready}]]

set file [open $out/port_registers.txt w]
puts $file [format "%-28s %-8s %5s %9s %9s %9s %7s %9s" group clock count min_ps max_ps mean_ps spread unclocked]
dict for {name cells} $groups {
    set pins [clock_pins $cells]
    set clocks [clock_names $pins]
    set times [insertion $pins]
    set clock [expr {[llength $clocks] ? [join $clocks ,] : "none"}]
    if {![llength $times]} {
        puts $file [format "%-28s %-8s %5d %9s %9s %9s %7s %9d" $name $clock [llength $pins] - - - - [llength $pins]]
        continue
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $file [format "%-28s %-8s %5d %9.1f %9.1f %9.1f %7.1f %9d" $name $clock [llength $pins] \
        $low $high $mean [expr {$high - $low}] [expr {[llength $pins] - [llength $times]}]]
}
close $file

# Spine and ring segments
# A segment runs from its launching registers or pins to its capturing ones. Its nets are
# the top's nets on both cones, kept for the bus plan's layer count.
proc registers_in {prefix} {
    lmap name [lsort [array names ::register $prefix.*]] { set ::register($name) }
}
# A station's enables end at its clock gates, whose checks count with its registers.
foreach cell [get_cells -filter "ref_name =~ ICG*" *] { set clock_gate([get_full_name $cell]) $cell }
proc capturing_in {prefix} {
    concat [registers_in $prefix] [lmap name [lsort [array names ::clock_gate $prefix.*]] { set ::clock_gate($name) }]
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
proc segment_slack {side options} {
    set ends [find_timing_paths -path_delay $side {*}$options -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} { return "-" }
    format %.1f [get_property [lindex $ends 0] slack]
}
proc top_net {pin} {
    if {[catch {get_nets -of_objects $pin} net] || $net eq "" || [catch {get_full_name $net} name]} { return "" }
    if {[string match u_core* $name]} { return "" }
    return $name
}
proc segment_nets {launch capture {trace timing}} {
    set ahead {}
    foreach pin [get_fanout -from $launch -flat -trace_arcs $trace] {
        if {![catch {get_full_name $pin} name]} { dict set ahead $name 1 }
    }
    set nets {}
    foreach pin [get_fanin -to $capture -flat -trace_arcs $trace] {
        if {[catch {get_full_name $pin} name] || ![dict exists $ahead $name]} continue
        set net [top_net $pin]
        if {$net ne ""} { dict set nets $net 1 }
    }
    # The cones are flat, so the top net on a core's own pins is added from those pins.
    foreach pin [concat $launch $capture] {
        if {[catch {get_property $pin is_hierarchical} hierarchical] || !$hierarchical} continue
        set net [top_net $pin]
        if {$net ne ""} { dict set nets $net 1 }
    }
    dict keys $nets
}

# Each entry: name, launching objects, capturing objects, path options
set segments {}
set event_in_ports [get_ports {ingress_valid ingress_data[*] egress_ready}]
set event_out_ports [get_ports {ingress_ready egress_valid egress_data[*]}]
set station0 [registers_in u_station0]
set station0_capture [capturing_in u_station0]
lappend segments [list "ingress port to u_station0" $event_in_ports [data_pins $station0_capture] \
    [list -from $event_in_ports -to $station0_capture]]
lappend segments [list "u_station0 to egress port" [output_pins $station0] $event_out_ports \
    [list -from $station0 -to $event_out_ports]]
for {set index 0} {$index < 3} {incr index} {
    set lower [registers_in u_station$index]
    set upper [registers_in u_station[expr {$index + 1}]]
    set lower_capture [capturing_in u_station$index]
    set upper_capture [capturing_in u_station[expr {$index + 1}]]
    lappend segments [list "u_station$index to u_station[expr {$index + 1}]" [output_pins $lower] [data_pins $upper_capture] \
        [list -from $lower -to $upper_capture]]
    lappend segments [list "u_station[expr {$index + 1}] to u_station$index" [output_pins $upper] [data_pins $lower_capture] \
        [list -from $upper -to $lower_capture]]
}
foreach core $cores {
    regexp {u_core(\d+)} $core -> index
    set name u_station[expr {$index / 2}]
    set station [registers_in $name]
    set station_capture [capturing_in $name]
    set into [get_pins "$core/event_in_* $core/event_out_ready"]
    set back [get_pins "$core/event_out_valid $core/event_out_data* $core/event_in_ready"]
    lappend segments [list "$name to $core" [output_pins $station] $into [list -from $station -through $into]]
    lappend segments [list "$core to $name" $back [data_pins $station_capture] [list -through $back -to $station_capture]]
}
set head [registers_in u_ring_head]
set ring_in [get_pins u_core0/ring_in_*]
lappend segments [list "u_ring_head to u_core0" [output_pins $head] $ring_in [list -from $head -through $ring_in]]
# Inside a pair one top net joins the two cores' ring pins, and OpenSTA finds no path through
# two hierarchical pins on the same net. Every hop therefore runs through the sending core's
# pins to the receiving core's own input registers.
for {set index 0} {$index < 7} {incr index} {
    set from [get_pins u_core$index/ring_out_*]
    set capture [dict get $ring_capture u_core[expr {$index + 1}]]
    set capture_cells [lmap name $capture { set register($name) }]
    lappend segments [list "u_core$index to u_core[expr {$index + 1}]" $from [data_pins $capture_cells] \
        [list -through $from -to $capture_cells]]
}
set ring_out [get_pins u_core7/ring_out_*]
lappend segments [list "u_core7 to u_ring_head" $ring_out [data_pins $head] [list -through $ring_out -to $head]]

set table [open $out/segments.txt w]
set net_file [open $out/segment_nets.txt w]
puts $table [format "%-26s %6s %10s %10s" segment nets setup_ps hold_ps]
set missing {}
foreach segment $segments {
    lassign $segment name launch capture options
    set setup [segment_slack max $options]
    set hold [segment_slack min $options]
    set nets [segment_nets $launch $capture]
    if {$setup eq "-" || $hold eq "-" || ![llength $nets]} { lappend missing $name }
    puts $table [format "%-26s %6d %10s %10s" $name [llength $nets] $setup $hold]
    puts $net_file "$name\t[join $nets \t]"
}
close $table
close $net_file

# Scan and reset wires
# Each entry: name, launching objects, capturing objects, path options, and the sides that the
# mode's constraints leave untimed. Those print "off"; a side that should be timed and has no
# path fails the run. scan_en and test_mode are held by case analysis in both modes, so they
# have nets and no slack, and the nets of a wire with no timed side are traced through every arc.
set scan_in_ports [get_ports [lmap chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} { format "scan_in\[%d\]" $chain }]]
set scan_out_ports [get_ports [lmap chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} { format "scan_out\[%d\]" $chain }]]
set reset_sync [registers_in u_rst_sync]
set ring_reset_sync [registers_in u_ring_rst_sync]
# The synchronizers keep their instance name with a slash in flat register names.
if {![llength $reset_sync] || ![llength $ring_reset_sync]} {
    set reset_sync [lmap name [lsort [array names register u_rst_sync*]] { set register($name) }]
    set ring_reset_sync [lmap name [lsort [array names register u_ring_rst_sync*]] { set register($name) }]
}
if {![llength $reset_sync] || ![llength $ring_reset_sync]} { error "no registers found in the reset synchronizers" }
set untimed_setup [dict get {func setup shift {}} $mode]
set wires {}
lappend wires [list "scan_in to the cores" $scan_in_ports [get_pins u_core*/scan_in*] \
    [list -from $scan_in_ports -through [get_pins u_core*/scan_in*]] $untimed_setup]
lappend wires [list "the cores to scan_out" [get_pins u_core*/scan_out*] $scan_out_ports \
    [list -through [get_pins u_core*/scan_out*] -to $scan_out_ports] $untimed_setup]
lappend wires [list "scan_en to the cores" [get_ports scan_en] [get_pins u_core*/scan_en] {} {setup hold}]
lappend wires [list "test_mode to the cores" [get_ports test_mode] [get_pins u_core*/test_mode] {} {setup hold}]
foreach port {rst_n ring_rst_n} sync [list $reset_sync $ring_reset_sync] name {u_rst_sync u_ring_rst_sync} {
    lappend wires [list "$port to the cores" [get_ports $port] [get_pins u_core*/$port] \
        [list -from [get_ports $port] -through [get_pins u_core*/$port]] hold]
    lappend wires [list "$port to $name" [get_ports $port] [data_pins $sync] [list -from [get_ports $port] -to $sync] hold]
}
# With test_mode high the synchronizer's output multiplexer passes the raw reset, so in shift
# mode the synchronizer's registers launch nothing.
lappend wires [list "u_rst_sync to u_station0" [output_pins $reset_sync] [data_pins [capturing_in u_station0]] \
    [list -from $reset_sync -to [capturing_in u_station0]] [dict get {func {} shift {setup hold}} $mode]]
for {set index 0} {$index < 3} {incr index} {
    set upward [registers_in u_station$index.g_upward_reset]
    if {[llength $upward] != 1} { error "u_station$index: expected one upward reset register, found [llength $upward]" }
    set upper_capture [capturing_in u_station[expr {$index + 1}]]
    lappend wires [list "u_station$index reset to u_station[expr {$index + 1}]" [output_pins $upward] [data_pins $upper_capture] \
        [list -from $upward -to $upper_capture] {}]
}

set table [open $out/wires.txt w]
set net_file [open $out/wire_nets.txt w]
puts $table [format "%-32s %6s %10s %10s" wire nets setup_ps hold_ps]
foreach wire $wires {
    lassign $wire name launch capture options untimed
    set slack {}
    foreach side {setup hold} path_delay {max min} {
        if {$side in $untimed} {
            lappend slack off
            continue
        }
        set value [segment_slack $path_delay $options]
        if {$value eq "-"} { lappend missing "$name ($side)" }
        lappend slack $value
    }
    set nets [segment_nets $launch $capture [expr {[llength $untimed] == 2 ? "all" : "timing"}]]
    if {![llength $nets]} { lappend missing "$name (nets)" }
    puts $table [format "%-32s %6d %10s %10s" $name [llength $nets] {*}$slack]
    puts $net_file "$name\t[join $nets \t]"
}
close $table
close $net_file

# South-edge ports as a view of the top gives them
# An input's row is its setup to clk and an output's its delay from clk over paths from
# registers, both counted from the pins, without the clock's uncertainty and without the port
# delays of the constraints. The slews at the pins and the constraints' load are kept, to look
# the view's tables up at.
set load {}
set applied [open $out/constraints.sdc]
foreach line [split [read $applied] \n] {
    if {[regexp {^set_load -pin_load (\S+) \[get_ports \{([^\}]+)\}\]} $line -> value port]} { dict set load $port $value }
}
close $applied
proc pin_slew {pin} {
    expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}
set clock_slew [pin_slew [sta::find_pin clk]]
set file [open $out/port_paths.txt w]
# The wire column is the delay of the port's own net, from the port to the first pin or from
# the last pin to the port. A view's table takes that net as a lumped load and leaves its
# resistance out.
proc net_delay {from to} {
    expr {[get_property $to arrival] - [get_property $from arrival]}
}
puts $file [format "%-18s %-7s %9s %9s %10s %6s %9s %7s  %s" port kind flat_ps slack_ps clock_slew port_slew load wire_ps other_end]
foreach port [get_ports {ingress_valid ingress_data[*] egress_ready}] {
    set name [get_full_name $port]
    set ends [find_timing_paths -from $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} { error "no setup path from $name" }
    set end [lindex $ends 0]
    set points [get_property $end points]
    set start [lindex $points 0]
    set data [expr {[$end data_arrival_time] * 1e12 - [get_property $start arrival]}]
    set setup [expr {$data - [$end target_clk_delay] * 1e12 + [$end margin] * 1e12}]
    puts $file [format "%-18s %-7s %9.1f %9.1f %10.1f %6.1f %9s %7.1f  %s" $name setup $setup [get_property $end slack] \
        $clock_slew [pin_slew [get_property $start pin]] - [net_delay $start [lindex $points 1]] \
        [get_full_name [get_property $end endpoint]]]
}
foreach port [get_ports {ingress_ready egress_valid egress_data[*]}] {
    set name [get_full_name $port]
    set end ""
    foreach candidate [find_timing_paths -to $port -path_delay max -group_path_count 20 -endpoint_path_count 20] {
        if {![llength [get_ports -quiet [get_full_name [get_property $candidate startpoint]]]]} { set end $candidate; break }
    }
    if {$end eq ""} { error "no path from a register to $name" }
    set points [get_property $end points]
    if {![dict exists $load $name]} { error "no load on $name in the applied constraints" }
    puts $file [format "%-18s %-7s %9.1f %9.1f %10.1f %6.1f %9s %7.1f  %s" $name output [expr {[$end data_arrival_time] * 1e12}] \
        [get_property $end slack] $clock_slew [pin_slew [get_property [lindex $points end] pin]] [dict get $load $name] \
        [net_delay [lindex $points end-1] [lindex $points end]] [get_full_name [get_property $end startpoint]]]
}
close $file

# Clock arrival across each hop
# For the worst path to every end of a segment that runs from register to register, the
# capturing register's clock arrival less the launching one's. Segments from or to a port
# have no launching or capturing register and are left out. The ends are kept as pins and the
# arrivals read after the search, because the next search frees the paths it found.
proc cell_clock_pin {pin} {
    if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} { return "" }
    foreach candidate [get_pins -of_objects $cell] {
        if {[get_property $candidate lib_pin_name] eq "CLK"} { return $candidate }
    }
    return ""
}
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }
set hops [open $out/hop_clocks.txt w]
puts $hops [format "%-26s %5s %9s %9s %9s %9s %9s" hop paths min_ps max_ps mean_ps launch_ps capture_ps]
foreach segment $segments {
    lassign $segment name launch capture options
    if {[string match *port* $name]} continue
    set ends {}
    foreach path [find_timing_paths -path_delay max {*}$options -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend ends [list [get_property $path startpoint] [get_property $path endpoint]]
    }
    set differences {}
    set launch_times {}
    set capture_times {}
    foreach pair $ends {
        set start [cell_clock_pin [lindex $pair 0]]
        set end [cell_clock_pin [lindex $pair 1]]
        if {$start eq "" || $end eq ""} continue
        set times [insertion [list $start $end]]
        if {[llength $times] != 2} continue
        lassign $times launch_at capture_at
        lappend launch_times $launch_at
        lappend capture_times $capture_at
        lappend differences [expr {$capture_at - $launch_at}]
    }
    if {![llength $differences]} {
        puts $hops [format "%-26s %5d %9s %9s %9s %9s %9s" $name 0 - - - - -]
        continue
    }
    puts $hops [format "%-26s %5d %9.1f %9.1f %9.1f %9.1f %9.1f" $name [llength $differences] \
        [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences] [mean $differences] \
        [mean $launch_times] [mean $capture_times]]
}
close $hops

# Every section must be complete; the slack itself is judged over all runs
foreach section {summary.txt parasitics.txt constraints.sdc worst_paths.rpt boundary_paths.rpt port_registers.txt segments.txt segment_nets.txt wires.txt wire_nets.txt port_paths.txt hop_clocks.txt} {
    if {![file exists $out/$section] || [file size $out/$section] == 0} { error "section $section was not written" }
}
if {[llength $missing]} {
    error "segments without a path or without top nets: [join $missing {, }]"
}
puts "flat timing $mode $corner: every section written"
