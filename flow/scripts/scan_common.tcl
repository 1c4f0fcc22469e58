# Scan procedures shared by the flow's hooks and the layout check

# Kept instances of the synchronizer modules, read from the synthesized netlist
proc synchronizer_instances {netlist} {
    set file [open $netlist]
    set text [read $file]
    close $file
    set names {}
    foreach {line name} [regexp -all -inline -line {^\s*(?:reset_sync|sync_bit)(?:\$\d+)?\s+\\?(\S+)\s*\(} $text] {
        lappend names $name
    }
    return $names
}

proc is_synchronizer {inst_name synchronizers} {
    foreach prefix $synchronizers {
        if {[string first "$prefix/" $inst_name] == 0} {
            return 1
        }
    }
    return 0
}

# Scan twin of a plain flop (DFFHQNx2_ASAP7_75t_L -> SDFHx2_ASAP7_75t_L), or empty
proc scan_twin {master_name} {
    if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
        return "SDF${edge}x${drive}_ASAP7_75t_${vt}"
    }
    return ""
}

proc is_scan_flop {master_name} {
    return [regexp {^SDF[HL]x\d_ASAP7_75t_\w+$} $master_name]
}

# Clock port that reaches a pin through buffers, inverters and clock gates, or empty
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            return [[lindex $ports 0] getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        set next "NULL"
        foreach input [$cell getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
                set next [$input getNet]
            }
        }
        set net $next
    }
    return ""
}
