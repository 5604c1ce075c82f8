# First placement and scan chains stitched by location

source flow/scripts/open.tcl
source flow/scripts/netlist.tcl

# First placement
# Synthesis buffered nets before anything had a place; those buffers go, and
# repair builds new ones by location in the next stage.
set_routing_layers -signal $signal_layers
remove_buffers
global_placement -density $place_density

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set scan_masters [dict values $scan_twins]

set stitched 0

proc location {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc successor {inst} {
    # The one flop whose D pin is the only load of this flop's Q, or empty.
    global scan_masters
    set loads [lsearch -all -inline -not [[[$inst findITerm Q] getNet] getITerms] [$inst findITerm Q]]
    if {[llength $loads] != 1} {
        return ""
    }
    set load [lindex $loads 0]
    if {[[$load getMTerm] getName] ne "D" || [[[$load getInst] getMaster] getName] ni $scan_masters} {
        return ""
    }
    return [$load getInst]
}

# Flops by clock
# Synchronizers' first stages are carried with their second stage, so that a
# chain never ends on one and its Q pin feeds nothing but that stage.
set second_stages {}
set pairs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    # The database keeps the escapes of the netlist's names.
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $sync_first_stages {
        if {[string match $pattern $name]} {
            set next [successor $inst]
            if {$next eq ""} {
                error "scan: [$inst getName] looks like a synchronizer's first stage but feeds no single flop"
            }
            dict set pairs $inst $next
            lappend second_stages $next
        }
    }
}

puts "scan: [dict size $pairs] synchronizer first stages carried with their second stage"

set domains {}
foreach clock $scan_clocks {
    set members {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[[$inst getMaster] getName] ni $scan_masters || $inst in $second_stages} {
            continue
        }
        lappend members [list $inst {*}[location $inst]]
    }
    dict set domains $clock $members
}

# Chain ends
# A chain's last flop drives its scan_out port in function mode too, so it is
# one whose value is known from reset on: a flop with a real reset whose D
# cone, and the enable cones of the clock gates ahead of it, hold only ports,
# ties and other such flops. The set is the greatest one that is closed
# under that rule. Flops fed from no port are preferred, since a port can
# carry unknown data at the level above.
proc sequential {master} {
    # A macro, a flop, a latch or a clock gate: a cell with a clock pin.
    if {[$master isBlock]} {
        return 1
    }
    foreach pin {CLK GATE GATE_N} {
        if {[$master findMTerm $pin] ne "NULL"} {
            return 1
        }
    }
    return 0
}

proc has_reset {inst} {
    global tie_cells
    set net [[$inst findITerm RESET_B] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    lassign [source_net $net] net driver
    return [expr {$driver eq "" || [[[$driver getInst] getMaster] getName] ni $tie_cells}]
}

proc clock_inputs {inst} {
    # The nets that decide whether a flop's clock toggles: the enables of the
    # clock gates between it and a clock port. Empty for a flop on the
    # clock's own net, "unbounded" behind anything else.
    global clock_gate_cell
    set nets {}
    set pin [$inst findITerm CLK]
    while {1} {
        lassign [source_net [$pin getNet]] net driver
        if {$driver eq ""} {
            return $nets
        }
        set gate [$driver getInst]
        if {[[$gate getMaster] getName] ne $clock_gate_cell} {
            return unbounded
        }
        foreach enable {GATE SCE} {
            set iterm [$gate findITerm $enable]
            if {$iterm ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
        set pin [$gate findITerm CLK]
    }
}

proc cone_sources {nets limit} {
    # The flops and ports that feed these nets through logic, or "unbounded"
    # where the cone holds another sequential cell or more than limit gates.
    global scan_masters tie_cells
    set todo $nets
    set seen {}
    set sources {}
    set gates 0
    while {[llength $todo]} {
        set net [lindex $todo end]
        set todo [lrange $todo 0 end-1]
        if {$net eq "NULL"} {
            return unbounded
        }
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        set driver [driver_of $net]
        if {$driver eq ""} {
            lappend sources port
            continue
        }
        set cell [$driver getInst]
        set master [$cell getMaster]
        if {[$master getName] in $tie_cells} {
            continue
        }
        if {[$master getName] in $scan_masters} {
            lappend sources $cell
            continue
        }
        if {[sequential $master] || [incr gates] > $limit} {
            return unbounded
        }
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal]} {
                lappend todo [$iterm getNet]
            }
        }
    }
    return [lsort -unique $sources]
}

proc known_after_reset {members ports_allowed} {
    # The closed set of the rule above among a clock's flops, as a dict.
    global pairs
    set cones {}
    foreach item $members {
        set inst [lindex $item 0]
        if {[dict exists $pairs $inst] || ![has_reset $inst]} {
            continue
        }
        set enables [clock_inputs $inst]
        if {$enables eq "unbounded"} {
            continue
        }
        set sources [cone_sources [list [[$inst findITerm D] getNet] {*}$enables] 200]
        if {$sources eq "unbounded" || (!$ports_allowed && "port" in $sources)} {
            continue
        }
        dict set cones $inst [lsearch -all -inline -not $sources port]
    }
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [dict keys $cones] {
            foreach source [dict get $cones $inst] {
                if {![dict exists $cones $source]} {
                    dict unset cones $inst
                    set changed 1
                    break
                }
            }
        }
    }
    return [dict keys $cones]
}

proc end_on_known {flops members} {
    # Moves a known flop to the chain's end: the one nearest the chain's far
    # end among its own flops, else among all the clock's flops that no other
    # chain ends on. Flops fed from no port come first.
    global known_internal known_any chain_ends clock_members
    set candidates {}
    foreach pool [list [lmap item $members {lindex $item 0}] [lmap item $clock_members {lindex $item 0}]] {
        foreach known [list $known_internal $known_any] {
            foreach inst $pool {
                if {$inst in $known && $inst ni $chain_ends} {
                    lappend candidates $inst
                }
            }
            if {[llength $candidates]} {
                break
            }
        }
        if {[llength $candidates]} {
            break
        }
    }
    if {![llength $candidates]} {
        error "scan: no flop known after reset is left to end a chain on"
    }
    lassign [location [lindex $flops end]] x0 y0
    set best ""
    foreach inst $candidates {
        lassign [location $inst] x y
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$best eq "" || $distance < $nearest} {
            set best $inst
            set nearest $distance
        }
    }
    lappend chain_ends $best
    set order [lsearch -all -inline -not -exact $flops $best]
    lappend order $best
    puts "scan: chain ends on [$best getName], [format %.1f $nearest] um from the last flop"
    return $order
}

proc snake {items band downward} {
    # Orders flops along horizontal bands, alternating west and east, from the
    # north down or from the south up.
    set bands {}
    foreach item $items {
        dict lappend bands [expr {int(floor([lindex $item 2] / $band))}] $item
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$downward} {
        set keys [lreverse $keys]
    }
    set order {}
    set eastward 1
    foreach key $keys {
        set row [lsort -real -index 1 [dict get $bands $key]]
        if {!$eastward} {
            set row [lreverse $row]
        }
        lappend order {*}$row
        set eastward [expr {!$eastward}]
    }
    return [lmap item $order {lindex $item 0}]
}

proc split_by_x {items count} {
    # Cuts flops into groups of equal size from west to east.
    set items [lsort -real -index 1 $items]
    set groups {}
    for {set k 0} {$k < $count} {incr k} {
        set from [expr {$k * [llength $items] / $count}]
        set to [expr {($k + 1) * [llength $items] / $count - 1}]
        lappend groups [lrange $items $from $to]
    }
    return $groups
}

proc stitch {name head flops tail} {
    # Joins one chain: head net, then each flop's Q to the next one's SCD, then
    # the last Q to the tail pin. Second stages follow their first stage.
    global pairs
    set chain {}
    foreach inst $flops {
        lappend chain $inst
        if {[dict exists $pairs $inst]} {
            lappend chain [dict get $pairs $inst]
        }
    }
    set net $head
    foreach inst $chain {
        [$inst findITerm SCD] connect $net
        set net [[$inst findITerm Q] getNet]
    }
    tail_to $tail $net
    puts "scan: chain $name holds [llength $chain] flops"
    incr ::stitched [llength $chain]
    return $net
}

proc tail_to {tail net} {
    # Moves an output port, or a block's scan input, from the tie that the RTL
    # gave it onto the chain's last net. A port gets a buffer of its own where
    # that net already leaves by another port.
    global block tail_buffer
    set label [string map {[ _ ] {}} [$tail getName]]
    set old [$tail getNet]
    if {$old ne "NULL"} {
        $tail disconnect
        if {[$old getName] eq [$tail getName]} {
            $old rename ${label}_tie
        }
        drop_dead_drivers $old
    }
    if {[$tail getTypeName] eq "dbBTerm" && [llength [$net getBTerms]]} {
        set driver [driver_of $net]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tail_buffer] ${label}_buffer]
        $buffer setLocation {*}[[$driver getInst] getLocation]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block ${label}_chain]
        [$buffer findITerm X] connect $net
    }
    $tail connect $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

if {![llength $blocks]} {
    # Partition chains
    # Chain c takes the c-th share of the flops from the west, down its west
    # half and back up its east half, between its pins on the north edge.
    set chain_ends     {}
    set clock_members  [dict get $domains clk]
    set known_internal [known_after_reset $clock_members 0]
    set known_any      [known_after_reset $clock_members 1]
    puts "scan: [llength $known_internal] flops known after reset from their own state, [llength $known_any] with ports"
    # A chain may borrow its last flop from its neighbour's share.
    set groups [split_by_x [dict get $domains clk] $scan_chains]
    set orders {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        lassign [split_by_x [lindex $groups $chain] 2] down up
        set flops [concat [snake $down $scan_band 1] [snake $up $scan_band 0]]
        lappend orders [end_on_known $flops [lindex $groups $chain]]
    }
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set flops [lindex $orders $chain]
        set others [lsearch -all -inline -not -exact $chain_ends [lindex $flops end]]
        set kept {}
        foreach inst $flops {
            if {$inst ni $others} {
                lappend kept $inst
            }
        }
        set flops $kept
        stitch $chain [port_net scan_in\[$chain\]] $flops [$block findBTerm scan_out\[$chain\]]
    }
} else {
    # Top chains
    # Chain k takes the k-th eighth of the top's clk flops from the west,
    # snakes down from its pin to the partition below, and runs on through
    # that partition's chain k mod 2.
    set partitions [lsort [lmap cell [get_cells -filter "ref_name == [lindex $blocks 0]"] {get_full_name $cell}]]
    set groups [split_by_x [dict get $domains clk] $scan_chains]
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set partition [$block findInst [lindex $partitions [expr {$chain / 2}]]]
        set inner [expr {$chain % 2}]
        stitch $chain [port_net scan_in\[$chain\]] [snake [lindex $groups $chain] $scan_band 1] [$partition findITerm scan_in\[$inner\]]
        set exit [$partition findITerm scan_out\[$inner\]]
        set old [$exit getNet]
        $exit disconnect
        if {$old ne "NULL"} {
            drop_dead_drivers $old
        }
        set net [odb::dbNet_create $block [$partition getName]_scan_out_$inner]
        $exit connect $net
        tail_to [$block findBTerm scan_out\[$chain\]] $net
    }

    # Ring chain
    set ring $scan_chains
    set chain_ends     {}
    set clock_members  [dict get $domains ring_clk]
    set known_internal [known_after_reset $clock_members 0]
    set known_any      [known_after_reset $clock_members 1]
    puts "scan: [llength $known_internal] ring flops known after reset from their own state, [llength $known_any] with ports"
    set flops [end_on_known [snake [dict get $domains ring_clk] $scan_band 1] [dict get $domains ring_clk]]
    stitch $ring [port_net scan_in\[$ring\]] $flops [$block findBTerm scan_out\[$ring\]]
}

# Every scan flop must lie on a chain; one on no clock of the list would not.
set flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        incr flops
    }
}
if {$stitched != $flops} {
    error "scan: $stitched of $flops scan flops are on a chain"
}

source flow/scripts/save.tcl
