# Timing view of the placed core at one corner, and its abstract with the slow view

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)
set results $::env(RESULTS_DIR)

# Libraries of the corner
# The memories have a typical view only, which serves every corner.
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
read_db $results/3_6_place_repair_timing.odb

# Constraints without the pins' driving cell
# write_timing_model would count the driving cell of the clock port into every arc of the view,
# and the top adds its own drivers, so the view is written from a copy without those lines.
set source [open $::env(VIEW_SDC)]
set lines [split [read $source] "\n"]
close $source
set views_sdc $results/neuron_core_views.sdc
set copy [open $views_sdc w]
puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
close $copy
read_sdc $views_sdc

# Functional view
# The view is written with test_mode low, where the raw resets reach no output. Without the
# case it keeps arcs from rst_n to the handshake outputs, and the top sees the raw reset reach
# its stations' registers. In shift mode the tester holds the resets static, so the top loses
# no path that switches there.
set_case_analysis 0 [get_ports test_mode]

source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name neuron_core_$corner $results/neuron_core_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $results/neuron_core.lef
}
