# Synthesis of one hardened level with gatesyn; settings come from tools.mk

set platform $::env(PLATFORM_DIR)
set threads $::env(SYNTH_THREADS)

# Libraries
# The slow corner's cells set the units (ps, fF); the macros' views are in ns, so they come last.
foreach vt $::env(SYNTH_VT) {
    foreach group {AO INVBUF OA SIMPLE} {
        set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_${stamp}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $::env(SYNTH_MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VT) {
    set tag [string map {SLVT SL LVT L RVT R} $vt]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $::env(SYNTH_MACROS) {
    read_lef $platform/lef/$macro.lef
}
source $platform/setRC.tcl

# Cells
# Scan flops stay barred here, or they would serve as enable flops; the scan swap after the
# floorplan brings them in. DFFHQx4 has no scan twin.
set_dont_use $::env(SYNTH_DONT_USE)
unset_dont_use $::env(SYNTH_CLOCK_GATE)

# Sources
read_rtl -top $::env(DESIGN_NAME) {*}$::env(RTL_FILES)

# Registers
# Every register of the text stays as written, with its own polarity, so that the equivalence
# check and the scan chains see the RTL's registers.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy {*}$::env(SYNTH_KEEP_MODULES)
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
