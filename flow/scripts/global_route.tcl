# Global route, repair on its wires and antenna diodes

set ::clock_tree_built 1
source flow/scripts/open.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Layers
# Metal2 and Metal3 give up most of their tracks to the pins and the
# router's detours, which keeps the detailed route short.
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Diodes at the partitions
# A partition's abstract carries no antenna figures, so the router cannot
# see the gates behind its inputs or the driver behind its outputs. Each of
# its inputs gets a diode beside its pin, and each gate that it drives one
# beside that gate.
proc diode_at {net x y} {
    global block antenna_diode diodes
    set name partition_diode_[incr diodes]
    set diode [odb::dbInst_create $block [[ord::get_db] findMaster $antenna_diode] $name]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
}

set diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $blocks} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            diode_at $net [$box xMin] [$box yMax]
        } else {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    lassign [[$load getInst] getLocation] x y
                    diode_at $net $x $y
                }
            }
        }
    }
}
if {$diodes} {
    puts "antenna: $diodes diodes at the partitions' pins and the gates that they drive"
    global_connect
    detailed_placement
}

# Route
global_route -congestion_report_file $build_dir/global_route.congestion.rpt

# Repair on the routes
# Both corners again, with the same hold margin as after the tree.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# Antennas
# Diodes now, on the global routes, so the detailed route starts from a
# clean count and only has to bridge what is left.
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement
check_antennas -report_file $build_dir/global_route.antenna.txt

set wire_model global_routing
source flow/scripts/report.tcl
source flow/scripts/save.tcl
