# Scan chains of the top's own flops, stitched by location after the first global placement
#
# SCAN_CHAINS pairs each clock with its chain (clk 16, ring_clk 17); the cores' chains pass
# through the RTL. Each chain runs through its flops in stripes from south to north, turning
# at the ends of each stripe, and replaces the tie that the RTL puts on its scan_out pin.

source [file join [file dirname [info script]] scan_common.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set stripe [expr {round(10.8 * $dbu)}]
set chain_of [dict create {*}$::env(SCAN_CHAINS)]

# Members
set members [dict create]
dict for {clock chain} $chain_of {
    dict set members $clock {}
}
foreach inst [$block getInsts] {
    if {![is_scan_flop [[$inst getMaster] getName]]} {
        continue
    }
    set source [clock_source [$inst findITerm CLK]]
    if {![dict exists $chain_of $source]} {
        utl::error FLW 21 "Scan flop [$inst getName] is clocked from '$source', not from a chain clock"
    }
    lassign [$inst getLocation] x y
    dict lappend members $source [list [expr {$y / $stripe}] $x [$inst getName] $inst]
}

set report [open $::env(REPORTS_DIR)/3_scan_chains.txt w]
dict for {clock chain} $chain_of {
    # Order
    set ordered {}
    set stripes [dict create]
    foreach entry [dict get $members $clock] {
        dict lappend stripes [lindex $entry 0] $entry
    }
    foreach index [lsort -integer [dict keys $stripes]] {
        set direction [expr {$index % 2 ? "-decreasing" : "-increasing"}]
        foreach entry [lsort -integer $direction -index 1 [dict get $stripes $index]] {
            lappend ordered [lindex $entry 3]
        }
    }
    if {[llength $ordered] == 0} {
        utl::error FLW 22 "Chain $chain ($clock) has no scan flops"
    }

    # Scan input
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }

    # Links
    foreach inst $ordered {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
            $output connect $previous
        }
        puts $report "$chain $clock [$inst getName]"
    }

    # Scan output, in place of its tie
    # Both top chains may share one tie net, which goes only once nothing else reads it.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$tie_net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach iterm [$tie_net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tie_net
        }
    }
    puts "Scan chain $chain ($clock): [llength $ordered] flops"
}
close $report
