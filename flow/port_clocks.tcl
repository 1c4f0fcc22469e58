# Clock skew and insertion delay at the port registers of one routed level, one corner a session
#
# Run by openroad with LEVEL_DEF, LEVEL_SPEF, LEVEL_SDC, CLOCK_CORNER (SS or FF), BLOCK_LEFS and,
# for the top, BLOCK_LIBS (the cores' view of that corner). Prints one line a figure and one PASS or
# FAIL line a bound, and exits 1 on any miss or on anything it can't measure.
#
# The synchronizers' inner nets keep no parasitics (the SPEF names them through the kept
# module, the DEF flat), which is harmless because they carry data, not clock.

set corner $::env(CLOCK_CORNER)
# The bound is 5% of the 680 ps core period, held for the ring clock too. SKEW_BOUND may tighten it.
set skew_bound [expr {[info exists ::env(SKEW_BOUND)] ? $::env(SKEW_BOUND) : 34.0}]
set failures 0

proc verdict {name ok detail} {
    global failures
    if {!$ok} {
        incr failures
    }
    puts [format "%-4s %-26s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

proc give_up {text} {
    verdict port_clocks 0 $text
    puts "Port clocks $::corner: could not be measured"
    exit 1
}

# Libraries of the corner
# The memories have a typical view only, which serves every corner as in the flow.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeram7_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
if {[info exists ::env(BLOCK_LIBS)]} {
    foreach lib $::env(BLOCK_LIBS) {
        read_liberty $lib
    }
}

# Routed level
# The DEF is read because this OpenROAD can't read the layout tool's newer databases.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
}
read_def $::env(LEVEL_DEF)
read_spef $::env(LEVEL_SPEF)
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# The level's registers
# Flops only: clock gates, memories and, at the top, the cores have their own insertion delay
# inside and are left out of the mean.
set flops {}
foreach cell [all_registers -cells] {
    set master [[ord::get_db] findMaster [get_property $cell ref_name]]
    if {$master eq "NULL" || [$master isBlock] || [string match ICG* [get_property $cell ref_name]]} {
        continue
    }
    lappend flops [get_full_name $cell]
}
if {![llength $flops]} {
    give_up "no flops found in [current_design]"
}

# Rising clock arrival at a flop, midway between early and late, and the clock that reaches it
proc flop_clock {name} {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
        if {![get_property $pin is_register_clock]} {
            continue
        }
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} {
            return {}
        }
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {[catch {expr {abs($late) < 1e6 && abs($early) < 1e6}} finite] || !$finite} {
            return {}
        }
        return [list [get_name [lindex $clocks 0]] [expr {($late + $early) / 2.0}]]
    }
    return {}
}

set arrival [dict create]
set unclocked 0
foreach name $flops {
    set found [flop_clock $name]
    if {![llength $found]} {
        incr unclocked
        continue
    }
    dict set arrival $name $found
}

# Port registers
# Flops whose data comes from a port or whose output reaches one. Clock, scan and test ports
# are left out, because scan_en and test_mode reach every flop.
set clock_ports {}
foreach clock [all_clocks] {
    lappend clock_ports {*}[get_property $clock sources]
}
set inputs {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$port in $clock_ports || [regexp {^(scan_|test_mode)} $name]} {
        continue
    }
    lappend inputs $port
}
set outputs [lsearch -all -inline -not -regexp [lmap port [all_outputs] {get_full_name $port}] {^scan_}]
# Paths are searched rather than the netlist walked, so that the reset synchronizers' clear
# arcs and the pins held by the mode's cases don't make every flop a port register.
set on_ports [dict create]
proc mark_ends {property options} {
    foreach path [find_timing_paths {*}$options -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [get_property $path $property]
        if {![catch {get_cells -of_objects $pin} cell] && $cell ne ""} {
            dict set ::on_ports [get_full_name $cell] 1
        }
    }
}
mark_ends endpoint [list -from $inputs]
mark_ends startpoint [list -to [get_ports $outputs]]

# Skew and insertion a clock
puts "level [current_design] corner $corner flops [llength $flops] unclocked $unclocked"
verdict clocked_flops_$corner [expr {$unclocked == 0}] "$unclocked of [llength $flops] flops get no single clock"
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set all_times {}
    set port_times {}
    set farthest ""
    set worst -1.0
    dict for {name found} $arrival {
        lassign $found name_clock time
        if {$name_clock ne $clock} {
            continue
        }
        lappend all_times $time
        if {[dict exists $on_ports $name]} {
            lappend port_times [list $name $time]
        }
    }
    if {![llength $all_times]} {
        verdict port_skew_${clock}_$corner 0 "$clock reaches no flop"
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}$all_times] / [llength $all_times]}]
    if {![llength $port_times]} {
        verdict port_skew_${clock}_$corner 0 "no port register found on $clock"
        continue
    }
    foreach entry $port_times {
        lassign $entry name time
        if {abs($time - $mean) > $worst} {
            set worst [expr {abs($time - $mean)}]
            set farthest $name
            set offset [expr {$time - $mean}]
        }
    }
    set times [lmap entry $port_times {lindex $entry 1}]
    set port_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "insertion_%s_%s mean %.1f ps over %d flops, port registers %.1f to %.1f ps (mean %.1f) over %d" \
        $clock $corner $mean [llength $all_times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        $port_mean [llength $times]]
    verdict port_skew_${clock}_$corner [expr {$worst <= $skew_bound}] \
        [format "%.1f ps from the mean, at most %.1f (%s, %+.1f ps)" $worst $skew_bound $farthest $offset]
}

if {$failures > 0} {
    puts "Port clocks $corner: $failures failed"
    exit 1
}
puts "Port clocks $corner: all passed"
