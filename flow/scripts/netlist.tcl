# Netlist helpers shared by the scan stages

proc driver_of {net} {
    # The output pin on a net, or empty for a port's net.
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc source_net {net} {
    # Walks back through buffers to the net that feeds them, and its driver.
    global buffer_cells
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "" || ![string match $buffer_cells [[[$driver getInst] getMaster] getName]]} {
            return [list $net $driver]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

proc drop_dead_drivers {net} {
    # Removes the buffers and ties that drove a net which has lost its loads,
    # and the net itself once nothing is left on it.
    global buffer_cells tie_cells
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        return
    }
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set inst [[lindex [$net getITerms] 0] getInst]
        set master [[$inst getMaster] getName]
        if {$master in $tie_cells} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            return
        }
        if {![string match $buffer_cells $master]} {
            return
        }
        set upstream [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $upstream
    }
}
