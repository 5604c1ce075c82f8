# Routing of the changed nets alone, every other wire held
#
# The router moves neighbours and clock trunks of any net that it routes
# incrementally on a routed database. Here every unchanged net becomes
# special wiring, shape for shape, which the router treats as fixed, and
# only the changed nets are routed. Their wiring is then spliced into the
# patched DEF, so nothing else is written back from this session.

source flow/scripts/kit.tcl
source flow/$::env(FLOW_LEVEL).tcl
source flow/ncc_matcher_eco.tcl

set build_dir $::env(FLOW_BUILD)
read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set_thread_count $eco_threads

# Changed nets
set changed {}
set listing [open $build_dir/patch.nets.txt]
foreach line [split [read $listing] \n] {
    if {![string match "#*" $line] && [regexp {^(\S+)} $line -> name]} {
        dict set changed $name 1
    }
}
close $listing

# Held nets as special wiring
set held 0
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        set walk [odb::dbWireShapeItr]
        $walk begin $wire
        set shape [odb::dbShape]
        while {[$walk next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "eco: $held nets held as $shapes special shapes, [dict size $changed] nets to route"

# Route
lassign [split $eco_layers -] bottom_layer top_layer
set_routing_layers -signal $eco_layers
global_route -congestion_report_file $build_dir/route.congestion.rpt
detailed_route -output_drc $build_dir/route.drc.txt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
set antennas [check_antennas -report_file $build_dir/route.antenna.txt]
puts "eco: $antennas antenna violations on the changed nets"

# Only the changed nets' wiring leaves this session. The held shapes go
# first, since the DEF writer takes no box of odd width as a path.
foreach net [$block getNets] {
    if {[$net isSpecial] && ![dict exists $changed [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
    }
}
write_def $build_dir/route.def
