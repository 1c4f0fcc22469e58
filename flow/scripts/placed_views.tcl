# DEF, netlist and timing of the placed core, at the slow corner

set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {R L SL} {
    set tag [dict get {R RVT L LVT SL SLVT} $vt]
    foreach group {AO INVBUF OA SIMPLE} {
        set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}_SS_nldm_${stamp}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeram7_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(RESULTS_DIR)/3_6_place_repair_timing.odb
if {$::env(TIMING_MODE) eq "flow"} {
    write_def $::env(RESULTS_DIR)/3_placed.def
    write_verilog $::env(RESULTS_DIR)/3_placed.v
    read_sdc $::env(RESULTS_DIR)/3_place.sdc
} else {
    read_sdc $::env(MODE_SDC)
}
source $platform/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_placed_timing_$::env(TIMING_MODE).txt
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
