# Extraction of a routed level for the flow's last timing reading, in OpenROAD
#
# The layout tool's own extraction read setup 2.5 ps (func) to 12 ps (shift) worse at SS than
# OpenROAD's on the same layout, with hold within 0.6 ps (runs/correlation.rst), so the last
# reading takes OpenROAD's extraction, as sign-off does. OpenROAD cannot read the layout tool's
# database, so the level comes in as its DEF.
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef $::env(EXTRACT_BLOCK_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)
source [file dirname [info script]]/via_resistance.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF).part
file rename -force $::env(EXTRACT_SPEF).part $::env(EXTRACT_SPEF)
