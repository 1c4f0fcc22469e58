# DEF, netlist and timing of the placed top at the slow corner, with the hops of the spine

set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_${stamp}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $::env(TOP_CORE_LIB_SLOW)
read_db $::env(RESULTS_DIR)/3_6_place_repair_timing.odb
write_def $::env(RESULTS_DIR)/3_placed.def
write_verilog $::env(RESULTS_DIR)/3_placed.v

read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_placed_timing.txt
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

# Spine hops
# Each hop is named by where it starts and ends; its worst setup path goes to 3_spine_hops.txt.
proc station_registers {index} {
    return [get_cells -quiet "u_station${index}.*" -filter "is_sequential == 1"]
}

set hops {}
lappend hops [list "ingress ports to u_station0" [get_ports {ingress_valid ingress_data[*] egress_ready}] [station_registers 0]]
lappend hops [list "u_station0 to ports" [station_registers 0] [get_ports {ingress_ready egress_valid egress_data[*]}]]
for {set station 0} {$station < 3} {incr station} {
    set above [expr {$station + 1}]
    lappend hops [list "u_station$station to u_station$above" [station_registers $station] [station_registers $above]]
    lappend hops [list "u_station$above to u_station$station" [station_registers $above] [station_registers $station]]
}
for {set station 0} {$station < 4} {incr station} {
    foreach core [list [expr {2 * $station}] [expr {2 * $station + 1}]] {
        lappend hops [list "u_station$station to u_core$core" [station_registers $station] [get_pins "u_core$core/event_*"]]
        lappend hops [list "u_core$core to u_station$station" [get_pins "u_core$core/event_*"] [station_registers $station]]
    }
}

set hop_report [open $::env(REPORTS_DIR)/3_spine_hops.txt w]
puts $hop_report [format "%-34s %10s  %s" hop slack_ps endpoint]
set worst_paths {}
foreach hop $hops {
    lassign $hop name from to
    set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
        puts $hop_report [format "%-34s %10s  %s" $name none -]
        continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    puts $hop_report [format "%-34s %10.1f  %s" $name $slack [get_full_name [get_property $path endpoint]]]
    lappend worst_paths [list $slack $name $from $to]
}
close $hop_report

foreach entry [lrange [lsort -real -index 0 $worst_paths] 0 5] {
    lassign $entry slack name from to
    puts "Hop $name"
    report_checks -from $from -to $to -path_delay max -fields {fanout cap slew} -digits 1
}
