# Worst port paths of the top at one corner, with the hold buffers on each

set corner $::env(WINDOW_CORNER)
set out $::env(WINDOW_OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
if {[info commands set_thread_count] ne ""} { set_thread_count 2 }

# Libraries
foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner]
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeram7_128x64} {
    read_liberty $lib_dir/$macro.lib
}
read_liberty $::env(WINDOW_CORE_VIEWS)/neuron_core_$corner.lib

# Layout, parasitics and constraints
read_db $::env(WINDOW_ODB)
read_spef $::env(WINDOW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(WINDOW_SDC)
set_propagated_clock [all_clocks]

# Paths from the event ports
# Every register endpoint of an event input gets its worst path, setup at SS and hold at FF.
set side [expr {$corner eq "SS" ? "max" : "min"}]
set inputs [get_ports {ingress_valid ingress_data* egress_ready}]
sta::redirect_file_begin $out
report_checks -path_delay $side -from $inputs -group_path_count 1000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -fields {fanout} -format json
sta::redirect_file_end
