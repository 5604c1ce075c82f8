# Nets that the extractor reads only in part, written again in order

set ::clock_tree_built 1
source flow/scripts/open.tcl

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers
lassign [split $signal_layers -] bottom_layer top_layer

read_corner_spefs $::env(FLOW_SPEF)

# Partly extracted nets
# Where the detailed router opens a ring of wire, a later path of the net
# can start at a point that no earlier path has reached yet. A reader of the
# DEF then takes it as a separate piece, and the loads behind it get no
# parasitics. Such a net keeps its wires, which are written again in an
# order that a reader can follow.
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
set partial {}
set listing 0
foreach line [split $annotation \n] {
    if {[regexp {Found \d+ partially unannotated drivers} $line]} {
        set listing 1
    } elseif {[regexp {^Found } $line]} {
        set listing 0
    } elseif {$listing && [string trim $line] ne ""} {
        set pin [get_pins [string trim $line]]
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        dict set partial [$net getName] $net
    }
}
puts "mend: [dict size $partial] nets extracted only in part: [join [dict keys $partial] {, }]"

proc wire_items {wire} {
    # Each path of a wire as an item: its layer, its points, and a via or a
    # patch at its last point.
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set items {}
    set item {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_END_DECODE} {
            if {[llength $item]} {
                lappend items $item
            }
            if {$opcode == $odb::dbWireDecoder_END_DECODE} {
                break
            }
            set item [dict create layer [$decoder getLayer] points {} via NULL rect {}]
        } elseif {$opcode == $odb::dbWireDecoder_POINT} {
            dict lappend item points [$decoder getPoint]
        } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            dict set item via [$decoder getTechVia]
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            dict set item rect [$decoder getRect]
        } else {
            error "mend: path element $opcode of [[$wire getNet] getName] is not handled"
        }
    }
    return $items
}

proc reorder_wire {net} {
    # Writes the same paths again, each starting where an earlier one has
    # already reached, from the driver's path outwards. A lone segment may
    # be written backwards, and a lone via from its upper layer.
    set wire [$net getWire]
    set items [wire_items $wire]
    set reached {}
    set order {}
    set left $items
    while {[llength $left]} {
        set found -1
        for {set i 0} {$i < [llength $left] && $found < 0} {incr i} {
            set item [lindex $left $i]
            set points [dict get $item points]
            set layer [dict get $item layer]
            set via [dict get $item via]
            set plain [expr {$via eq "NULL" && ![llength [dict get $item rect]]}]
            if {![llength $order] || [dict exists $reached [list [$layer getName] {*}[lindex $points 0]]]} {
                set found $i
            } elseif {$plain && [llength $points] == 2 && [dict exists $reached [list [$layer getName] {*}[lindex $points end]]]} {
                dict set item points [lreverse $points]
                set found $i
            } elseif {$via ne "NULL" && [llength $points] == 1
                      && [dict exists $reached [list [[$via getTopLayer] getName] {*}[lindex $points 0]]]} {
                dict set item layer [$via getTopLayer]
                set found $i
            }
        }
        if {$found < 0} {
            error "mend: [llength $left] paths of [$net getName] join no other"
        }
        set left [lreplace $left $found $found]
        lappend order $item
        foreach point [dict get $item points] {
            dict set reached [list [[dict get $item layer] getName] {*}$point] 1
        }
        set via [dict get $item via]
        if {$via ne "NULL"} {
            foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
                dict set reached [list [$layer getName] {*}[lindex [dict get $item points] end]] 1
            }
        }
    }

    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach item $order {
        $encoder newPath [dict get $item layer] ROUTED
        foreach point [dict get $item points] {
            $encoder addPoint {*}$point
        }
        if {[llength [dict get $item rect]]} {
            $encoder addRect {*}[dict get $item rect]
        }
        if {[dict get $item via] ne "NULL"} {
            $encoder addTechVia [dict get $item via]
        }
    }
    $encoder end
    puts "mend: [$net getName] written again as [llength $order] paths, each from a point already reached"
}

dict for {name net} $partial {
    reorder_wire $net
}

source flow/scripts/save.tcl
