# Scan chains stitched by location after the first global placement
#
# Chain 0 holds every scan flop on the core clock and chain 1 every one on the ring clock.
# Each chain replaces the tie that the RTL puts on its scan_out pin.
#
# A shift step from a free flop into a gated one meets the clock gate's delay as hold
# skew, and in the first layouts such steps took most of the hold buffers. So each chain
# takes the flops behind one clock gate together, in stripes from south to north that turn
# at the ends, takes the gates in the same stripe order, and ends with the free flops.

source [file join [file dirname [info script]] scan_common.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set stripe [expr {round(10.8 * $dbu)}]
set chain_clocks {clk ring_clk}

# Members
set members [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
    if {![is_scan_flop [[$inst getMaster] getName]]} {
        continue
    }
    set source [clock_source [$inst findITerm CLK]]
    if {$source ni $chain_clocks} {
        utl::error FLW 1 "Scan flop [$inst getName] is clocked from '$source', not from a chain clock"
    }
    lassign [$inst getLocation] x y
    set clock_net [[$inst findITerm CLK] getNet]
    set group ""
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set group [$clock_net getName]
        }
    }
    dict lappend members $source [list [expr {$y / $stripe}] $x [$inst getName] $inst $group]
}

# Stripe order of a list of {stripe x name inst group} entries
proc stripe_order {entries} {
    set ordered {}
    set stripes [dict create]
    foreach entry $entries {
        dict lappend stripes [lindex $entry 0] $entry
    }
    foreach index [lsort -integer [dict keys $stripes]] {
        set direction [expr {$index % 2 ? "-decreasing" : "-increasing"}]
        foreach entry [lsort -integer $direction -index 1 [dict get $stripes $index]] {
            lappend ordered $entry
        }
    }
    return $ordered
}

set report [open $::env(REPORTS_DIR)/3_scan_chains.txt w]
foreach clock $chain_clocks chain {0 1} {
    # Order
    # Gates come in the stripe order of their first flop, and the free flops last.
    set groups [dict create]
    foreach entry [stripe_order [dict get $members $clock]] {
        dict lappend groups [lindex $entry 4] $entry
    }
    set ordered {}
    foreach group [concat [lsearch -all -inline -not -exact [dict keys $groups] ""] [lsearch -all -inline -exact [dict keys $groups] ""]] {
        foreach entry [stripe_order [dict get $groups $group]] {
            lappend ordered [lindex $entry 3]
        }
    }
    if {[llength $ordered] == 0} {
        utl::error FLW 2 "Chain $chain ($clock) has no scan flops"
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
    puts "Scan chain $chain ($clock): [llength $ordered] flops, [dict size $groups] clock nets"
}
close $report
