# Before the clock tree: clock wire values, and the memories or cores taken off the clock

source [file join [file dirname [info script]] dont_use.tcl]

# The platform's clock wire value is an average over all layers; trunks run on M5.
set_wire_rc -clock -layer M5

# Detached clock pins
# The tree builder would give the memories a tree of their own, clocked well before the
# registers. Their pins are taken off here and fed from the register tree afterwards.
# A memory behind a clock gate of its own has the gate's clock pin taken off instead. At the
# top, the cores' pins of TREE_DETACHED_CLOCKS are taken off and hung on the trunk.
set clock_nets {}
set detached_clocks [all_clocks]
if {[info exists ::env(TREE_DETACHED_CLOCKS)]} {
    set detached_clocks [get_clocks $::env(TREE_DETACHED_CLOCKS)]
}
foreach clock $detached_clocks {
    foreach source [get_property $clock sources] {
        set port [[ord::get_db_block] findBTerm [get_full_name $source]]
        if {$port ne "NULL" && [$port getNet] ne "NULL"} {
            lappend clock_nets [[$port getNet] getName]
        }
    }
}
set ::detached_clock_pins {}
if {[info exists ::env(TREE_DETACHED_MASTERS)]} {
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        set detached 0
        foreach pattern $::env(TREE_DETACHED_MASTERS) {
            if {[string match $pattern [$master getName]]} {
                set detached 1
            }
        }
        if {!$detached} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal]} {
                continue
            }
            if {[$net getName] in $clock_nets} {
                lappend ::detached_clock_pins [list $iterm [$net getName]]
                $iterm disconnect
                continue
            }
            foreach driver [$net getITerms] {
                set gate [$driver getInst]
                if {![$driver isOutputSignal] || ![string match ICG* [[$gate getMaster] getName]]} {
                    continue
                }
                set gate_clock [$gate findITerm CLK]
                set gate_net [$gate_clock getNet]
                if {$gate_net ne "NULL" && [$gate_net getName] in $clock_nets} {
                    lappend ::detached_clock_pins [list $gate_clock [$gate_net getName]]
                    $gate_clock disconnect
                }
            }
        }
    }
}
puts "Clock pins taken off the tree: [llength $::detached_clock_pins]"
