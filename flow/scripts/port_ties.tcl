# One net for each output port
#
# The placement stage removes the buffers that synthesis put between the one tie cell and
# each constant output, and the ports then share the tie's net. The router joins their pins
# inside the partition, which shorts the top's nets that meet them. Each extra port gets a
# tie cell of the same kind on a net of its own.

set block [ord::get_db_block]
set core [$block getCoreArea]
set added 0

foreach net [$block getNets] {
    set ports [$net getBTerms]
    if {[llength $ports] < 2} {
        continue
    }

    # Driver
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    if {[llength $drivers] != 1} {
        utl::error FLW 20 "Net [$net getName] joins [llength $ports] ports and has [llength $drivers] drivers"
    }
    set driver [lindex $drivers 0]
    set master [[$driver getInst] getMaster]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            utl::error FLW 21 "Net [$net getName] joins [llength $ports] ports behind [[$driver getInst] getName], which is no tie cell"
        }
    }

    # The port named like the net stays on it
    set kept [lindex $ports 0]
    foreach port $ports {
        if {[$port getName] eq [$net getName]} {
            set kept $port
        }
    }

    # Ties by the pins
    foreach port $ports {
        if {$port eq $kept} {
            continue
        }
        set name [$port getName]
        incr added
        set tie [odb::dbInst_create $block $master "port_tie_$added"]
        set port_net [$block findNet $name]
        if {$port_net ne "NULL"} {
            utl::error FLW 22 "Net $name exists, so port $name cannot take a net of its own"
        }
        set port_net [odb::dbNet_create $block $name]
        $port disconnect
        $port connect $port_net
        [$tie findITerm [[$driver getMTerm] getName]] connect $port_net

        set box [$port getBBox]
        set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
    }
}

global_connect
utl::info FLW 23 "Added $added tie cells, so that every output port has a net of its own"
