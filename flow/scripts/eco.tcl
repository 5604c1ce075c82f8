# Timing ECO on the routed database, only where it still misses

set ::clock_tree_built 1
source flow/scripts/open.tcl

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers
lassign [split $signal_layers -] bottom_layer top_layer

read_corner_spefs $::env(FLOW_SPEF)

proc worst {kind} {
    set slack 1e9
    foreach scene [get_scenes] {
        set slack [expr {min($slack, [worst_slack $kind -scene [$scene name]])}]
    }
    return $slack
}

set setup [worst -max]
set hold  [worst -min]

# Output ports held late
# The output buffers of the listed ports whose hold slack is under their own
# margin become delay cells; the level's settings give the reason.
set port_buffers {}
if {[info exists eco_port_hold_ports]} {
    foreach port [get_ports $eco_port_hold_ports] {
        set path [lindex [find_timing_paths -to $port -path_delay min -group_path_count 1] 0]
        if {$path eq "" || [get_property $path slack] >= $eco_port_hold_margin} {
            continue
        }
        set driver [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]
        lappend port_buffers [get_full_name [get_cells -of_objects $driver]]
    }
    puts "eco: [llength $port_buffers] output buffers under $eco_port_hold_margin ns of hold become $eco_port_hold_cell"
}
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
puts "eco: worst setup [format %.3f $setup] ns, worst hold [format %.3f $hold] ns, $electrical slew, load or fanout misses on extracted wires"

if {$setup < $eco_setup_margin || $hold < $eco_hold_margin || $electrical || [llength $port_buffers]} {
    # Cells as they stand, so that the nets of every new, resized or moved
    # cell lose their wires and are routed again.
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }

    remove_fillers
    global_route -start_incremental
    foreach buffer $port_buffers {
        replace_cell $buffer $eco_port_hold_cell
    }
    if {$electrical} {
        repair_design -slew_margin 5 -cap_margin 5
    }
    if {$setup < $eco_setup_margin} {
        repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
    }
    if {$hold < $eco_hold_margin} {
        repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -skip_cell_moves
    }
    detailed_placement

    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: [dict size $touched] nets routed again"
    global_route -end_incremental

    filler_placement $fill_cells
    global_connect
    check_placement
    detailed_route -output_drc $build_dir/eco.drc.txt \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
    check_antennas -report_file $build_dir/eco.antenna.txt
} else {
    puts "eco: every scene meets its limits with margin, the routed database passes unchanged"
}

source flow/scripts/save.tcl

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set wire_model extracted
source flow/scripts/report.tcl
