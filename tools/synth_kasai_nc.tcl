# Synthesis of the top level with gatesyn; settings come from the flow's make include

set platform $::env(PLATFORM_DIR)
set threads $::env(SYNTH_THREADS)

# Libraries
# The slow corner's cells set the units (ps, fF), so the hardened cores' views come last.
foreach vt $::env(SYNTH_VT) {
    foreach group {AO INVBUF OA SIMPLE} {
        set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_${stamp}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach view $::env(SYNTH_BLOCK_LIBS) {
    read_liberty $view
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VT) {
    set tag [string map {SLVT SL LVT L RVT R} $vt]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach abstract $::env(SYNTH_BLOCK_LEFS) {
    read_lef $abstract
}
source $platform/setRC.tcl

# Cells
set_dont_use $::env(SYNTH_DONT_USE)
unset_dont_use $::env(SYNTH_CLOCK_GATE)

# Sources
# The cores are not read as RTL; each u_core instance links to the Liberty cell of the hardened block.
read_rtl -top $::env(DESIGN_NAME) {*}$::env(RTL_FILES)

# Registers
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
# The synchronizers keep the ports of the text, so that the test bypass stays inside them and the
# raw reset reaches no output by a path that the functional mode's case analysis cannot cut.
set_keep_hierarchy -ports {*}$::env(SYNTH_KEEP_MODULES)
set_thread_count $threads

# Constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Inner stages beside the netlist, as hints for the equivalence check
set stages [file join [file dirname $::env(SYNTH_NETLIST)] 1_2_stages]
file delete -force $stages
synthesize -effort $::env(SYNTH_EFFORT) -stages $stages

# Results
report_results
report_results > $::env(SYNTH_REPORTS)/synth_results.txt
report_cell_usage -flat > $::env(SYNTH_REPORTS)/synth_cells.txt
report_estimate -path_count 4 > $::env(SYNTH_REPORTS)/synth_estimate.txt
report_checks -path_count 20 > $::env(SYNTH_REPORTS)/synth_checks.txt
write_register_record $::env(SYNTH_REPORTS)/synth_registers.tsv
write_netlist $::env(SYNTH_NETLIST)
