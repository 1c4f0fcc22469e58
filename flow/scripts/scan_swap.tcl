# Scan flops in place of the plain ones, after the floorplan

source [file join [file dirname [info script]] scan_common.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set synchronizers [synchronizer_instances $::env(RESULTS_DIR)/1_2_yosys.v]
set scan_enable [$block findNet scan_en]

# Swap
# odb keeps the instance and its name; the scan pins are joined here and the data pin stays as it was.
# SI stays open until the chains are stitched by location after global placement.
set swapped 0
foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq "" || [is_synchronizer [$inst getName] $synchronizers]} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "Scan swap: $swapped flops replaced by their scan twins"
