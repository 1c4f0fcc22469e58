# Hold buffers by endpoint, scan steps by clock branch and the clock network of a routed core
#
# Run by openroad with LAYOUT_DEF and BLOCK_LEFS. Prints one line a figure and exits 1 when
# the layout has no hold buffers to class or no clock network to count.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [master_of $inst]]
}

proc is_register {inst} {
    return [regexp {^(SDF|DFF|DHL|DLL)} [master_of $inst]]
}

# Endpoints behind a hold buffer
# Follows buffers and inverters forward and returns the first other pins reached.
proc endpoints {inst} {
    set found {}
    set pending [list $inst]
    set seen [dict create]
    while {[llength $pending] > 0} {
        set pending [lassign $pending current]
        foreach output [$current getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            foreach port [[$output getNet] getBTerms] {
                lappend found [list port [$port getName]]
            }
            foreach load [[$output getNet] getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set next [$load getInst]
                if {[is_repeater $next]} {
                    if {![dict exists $seen [$next getName]]} {
                        dict set seen [$next getName] 1
                        lappend pending $next
                    }
                } else {
                    lappend found [list $next [[$load getMTerm] getName]]
                }
            }
        }
    }
    return $found
}

proc endpoint_class {entry} {
    lassign $entry inst pin
    if {$inst eq "port"} {
        return port
    }
    set master [master_of $inst]
    if {[string match fake* $master]} {
        if {[regexp {addr} $pin]} {
            return "macro address"
        }
        if {[regexp {^(ce_in|we_in|ren_in|wen_in)$} $pin]} {
            return "macro enable"
        }
        return "macro data"
    }
    if {[is_register $inst]} {
        if {$pin eq "SI"} {
            return "scan shift"
        }
        if {$pin eq "SE"} {
            return "scan enable"
        }
        return "register data"
    }
    if {[string match ICG* $master]} {
        return "clock gate enable"
    }
    return "logic gate"
}

# Hold and repair buffers
# A buffer that serves several classes counts once, in the first of this list.
set class_order {"macro enable" "macro address" "macro data" "scan enable" "scan shift" "clock gate enable" "register data" port "logic gate"}
foreach {kind pattern} {hold hold* repair rebuffer*} {
    set counts [dict create]
    set total 0
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} {
            continue
        }
        incr total
        set classes {}
        foreach entry [endpoints $inst] {
            lappend classes [endpoint_class $entry]
        }
        foreach class $class_order {
            if {$class in $classes} {
                dict incr counts $class
                break
            }
        }
    }
    if {$kind eq "hold" && $total == 0} {
        puts "cell classes: no hold buffers in $::env(LAYOUT_DEF)"
        exit 1
    }
    puts "${kind}_buffers $total"
    foreach class $class_order {
        if {[dict exists $counts $class]} {
            puts [format "${kind}_buffers_at %-18s %d" [string map {" " _} $class] [dict get $counts $class]]
        }
    }
}

# Clock branch of a register: the clock gate above it, or free
proc gate_above {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return free
        }
        set cell [$driver getInst]
        if {[string match ICG* [master_of $cell]]} {
            return [$cell getName]
        }
        set net [[$cell findITerm A] getNet]
    }
    return free
}

# Scan shift steps
# Each SI pin is followed back through buffers and inverters to the flop that feeds it.
set steps [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^SDF} [master_of $inst]]} {
        continue
    }
    set net [[$inst findITerm SI] getNet]
    set buffers 0
    set driver [net_driver $net]
    while {$driver ne "" && [is_repeater [$driver getInst]]} {
        if {[string match hold* [[$driver getInst] getName]]} {
            incr buffers
        }
        set net [[[$driver getInst] findITerm A] getNet]
        set driver [net_driver $net]
    }
    if {$driver eq "" || ![regexp {^SDF} [master_of [$driver getInst]]]} {
        continue
    }
    set launch [$driver getInst]
    set launch_gate [gate_above $launch]
    set capture_gate [gate_above $inst]
    if {[[$launch findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
        set kind same_leaf
    } elseif {$launch_gate eq $capture_gate} {
        set kind same_branch
    } elseif {$launch_gate eq "free"} {
        set kind free_to_gated
    } elseif {$capture_gate eq "free"} {
        set kind gated_to_free
    } else {
        set kind gated_to_gated
    }
    dict incr steps "$kind steps"
    dict incr steps "$kind buffers" $buffers
}
foreach kind {same_leaf same_branch free_to_gated gated_to_free gated_to_gated} {
    set count [expr {[dict exists $steps "$kind steps"] ? [dict get $steps "$kind steps"] : 0}]
    set buffers [expr {[dict exists $steps "$kind buffers"] ? [dict get $steps "$kind buffers"] : 0}]
    puts [format "scan_steps %-15s %5d with %5d hold buffers" $kind $count $buffers]
}

# Clock network
set tree_buffers 0
set gates 0
set register_pins 0
set gated_pins 0
set macro_pins 0
foreach inst [$block getInsts] {
    set master [master_of $inst]
    if {[regexp {^(clkbuf|clkload|clock_memory)} [$inst getName]]} {
        incr tree_buffers
    } elseif {[string match ICG* $master]} {
        incr gates
    } elseif {[is_register $inst]} {
        incr register_pins
        if {[gate_above $inst] ne "free"} {
            incr gated_pins
        }
    } elseif {[string match fake* $master]} {
        foreach iterm [$inst getITerms] {
            if {[regexp {clk} [[$iterm getMTerm] getName]]} {
                incr macro_pins
            }
        }
    }
}
if {$tree_buffers == 0 || $register_pins == 0} {
    puts "cell classes: no clock network in $::env(LAYOUT_DEF)"
    exit 1
}
puts "clock_tree_buffers $tree_buffers"
puts "clock_gates $gates"
puts "register_clock_pins $register_pins"
puts [format "register_clock_pins_gated %d (%.1f%%)" $gated_pins [expr {100.0 * $gated_pins / $register_pins}]]
puts "macro_clock_pins $macro_pins"
