# Timing view of the routed top at one corner, and its abstract with the slow view

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set_thread_count $::env(VIEW_THREADS)

# Libraries of the corner, the cores' view among them
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $::env(CORE_VIEWS)/neuron_core_$corner.lib
read_db $::env(RESULTS_DIR)/6_final.odb

# Constraints without the pins' driving cell
# As for the core, write_timing_model would count the clock port's driving cell into every arc.
set source [open $::env(VIEW_SDC)]
set lines [split [read $source] "\n"]
close $source
set views_sdc $views/kasai_nc_views.sdc
set copy [open $views_sdc w]
puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
close $copy
set ::clock_tree_built 1
read_sdc $views_sdc

# The tree is built, so the view carries its insertion delay at the clock pins.
set_propagated_clock [all_clocks]

# Parasitics of the corner from sign-off's run, the SPEF that is handed off with the view
read_spef $::env(VIEW_SPEF)
report_parasitic_annotation -report_unannotated

write_timing_model -library_name kasai_nc_$corner $views/kasai_nc_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/kasai_nc.lef
}
