# Flow checks for CI: constraints, macros and supplies of a checkpoint

source flow/scripts/open.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failed 0

proc verdict {name problems} {
    global failed
    if {[llength $problems]} {
        puts "check $name: FAIL"
        foreach problem [lrange $problems 0 19] {
            puts "  $problem"
        }
        if {[llength $problems] > 20} {
            puts "  ... [expr {[llength $problems] - 20}] more"
        }
        set failed 1
    } else {
        puts "check $name: pass"
    }
}

# Constraints that match nothing
set problems {}
foreach mode $modes {
    foreach line [split $sdc_messages($mode) \n] {
        if {[regexp {not found|does nothing|matches nothing|empty} $line]} {
            lappend problems "$mode: $line"
        }
    }
}
verdict unmatched_constraints $problems

# Unconstrained endpoints
# Ports without a delay count too, since their registers' paths go untimed,
# unless the port is asynchronous and a maximum delay bounds it instead.
proc bounded {port} {
    with_output_to_variable text {
        report_checks -from [get_ports $port] -path_delay max
    }
    regexp {max_delay} $text
}

set problems {}
foreach mode $modes {
    set_mode $mode
    with_output_to_variable text {
        check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay
    }
    set heading ""
    foreach line [split $text \n] {
        if {[string match "Warning: *" $line]} {
            set heading [string range $line 9 end]
        } elseif {[string match "  *" $line]} {
            set name [string trim $line]
            if {[string match "*missing set_input_delay*" $heading] && [bounded $name]} {
                puts "check unconstrained_endpoints: $mode: $name is asynchronous, bounded by a maximum delay"
                continue
            }
            lappend problems "$mode: $heading: $name"
        } elseif {[string match {\[*} $line]} {
            puts $line
        } elseif {[string trim $line] ne ""} {
            lappend problems "$mode: unread line: $line"
        }
    }
}
verdict unconstrained_endpoints $problems

# Macros
# Every macro is placed and fixed inside the core, on the manufacturing grid,
# in an orientation that keeps its supply pins upright, and clear of the
# others.
set grid [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
set core [$block getCoreArea]
set problems {}
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        lappend problems "$name is turned [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend problems "$name is off the manufacturing grid at $x $y"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            lappend problems "$name overlaps $other"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $boxes]} {
    lappend problems "no macro found"
}
verdict macros $problems

# Supplies
# Each supply pin of each instance is on its net, and each net's grid is one
# connected piece.
set problems {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
        } elseif {[$net getSigType] ne $type} {
            lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
        }
    }
}
# Before legalisation the cells stand off the rails, so only the grid and the
# macros' pins are held to it.
set legal [expr {![catch {check_placement}]}]
if {!$legal} {
    puts "check supplies: cells not legalised yet, grid checked with the macros alone"
}
foreach net {VDD VSS} {
    if {[$block findNet $net] eq "NULL" || [llength [[$block findNet $net] getSWires]] == 0} {
        lappend problems "$net has no grid"
        continue
    }
    set options [expr {$legal ? {} : {-floorplanning}}]
    if {[catch {check_power_grid -net $net {*}$options} message]} {
        lappend problems "$net: $message"
    }
}
verdict supplies $problems

if {$failed} {
    exit 1
}
