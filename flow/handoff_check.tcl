# Reads every hand-off view of one level back, with the constraints of one mode

set level $::env(HANDOFF_LEVEL)
set views $::env(HANDOFF_VIEWS)
set out $::env(HANDOFF_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set mode $::env(HANDOFF_MODE)
set corners {SS TT FF}
file mkdir $out

# Abstracts of the cells below the level
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macros {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeram7_128x64}
if {$level eq "neuron_core"} {
    foreach macro $macros { read_lef $platform/lef/$macro.lef }
} else {
    read_lef $::env(HANDOFF_CORE_VIEWS)/neuron_core.lef
}

# Libraries of every corner, the level's own view last
define_corners {*}$corners
foreach corner $corners {
    foreach vt {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib.gz
        }
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    if {$level eq "neuron_core"} {
        foreach macro $macros { read_liberty -corner $corner $platform/lib/NLDM/$macro.lib }
    } else {
        read_liberty -corner $corner $::env(HANDOFF_CORE_VIEWS)/neuron_core_$corner.lib
    }
    read_liberty -corner $corner $views/${level}_$corner.lib
}

# Netlist, then the level's abstract
# The abstract comes after linking, because its macro bears the netlist's top name.
read_verilog $views/$level.v
link_design $level
read_lef $views/$level.lef

# Ports of each view
proc write_list {name items} {
    set file [open $::out/$name w]
    foreach item $items { puts $file $item }
    close $file
}
# An input that nothing reads and an output that a tie cell drives need no arc in the views.
set netlist_ports {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set pins [get_pins -quiet -of_objects [get_nets -quiet $name]]
    set use signal
    if {![llength $pins]} {
        set use unread
    } elseif {[llength $pins] == 1 && [string match TIE* [get_property [get_cells -of_objects $pins] ref_name]]} {
        set use constant
    }
    lappend netlist_ports "$name [get_property $port direction] $use"
}
write_list ports_netlist.txt $netlist_ports

set master [[ord::get_db] findMaster $level]
if {$master eq "NULL" || $master eq ""} { error "the abstract holds no macro $level" }
set lef_pins {}
foreach mterm [$master getMTerms] {
    lappend lef_pins "[$mterm getName] [string tolower [$mterm getIoType]] [string tolower [$mterm getSigType]]"
}
write_list ports_lef.txt $lef_pins
write_list outline_lef.txt [list "[expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]"]

foreach corner $corners {
    set cell [get_lib_cells -quiet ${level}_$corner/$level]
    if {![llength $cell]} { error "no cell $level in the $corner view" }
    set pins {}
    foreach pin [get_lib_pins -of_objects $cell] {
        lappend pins "[get_name $pin] [get_property $pin direction]"
    }
    write_list ports_liberty_$corner.txt $pins
}

# Parasitics of every corner
# Drivers on nets without a load have no parasitics in any SPEF, so only the others count.
foreach corner $corners {
    read_spef -corner $corner $views/${level}_$corner.spef
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set loaded {}
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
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
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} { error "no count of drivers without parasitics" }
write_list annotation.txt [list "drivers_without_parasitics $unannotated with_loads [llength $loaded] [join $loaded]"]

# Constraints of the mode
# Each mode gets a session of its own, as in flat timing, because an input delay that has a
# reference pin can't be replaced in a session.
set ::clock_tree_built 1
read_sdc $views/${level}_$mode.sdc
set_propagated_clock [all_clocks]
set timing [open $out/timing.txt w]
foreach corner $corners {
    puts $timing [format "%-6s %-3s setup %9.1f hold %9.1f" $mode $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
close $timing
sta::redirect_file_begin $out/worst_paths.rpt
foreach corner $corners {
    report_checks -path_delay max -corner $corner -digits 1
    report_checks -path_delay min -corner $corner -digits 1
}
sta::redirect_file_end
puts "hand-off views of $level read in $mode"
