# Timing-driven placement, repair and legalisation

source flow/scripts/open.tcl

set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# Placement
# From the places of the first placement, which the chains were stitched by.
global_placement -timing_driven -skip_initial_place -density $place_density

# SRAM read registers at the pin edge
# A 512 x 64 read leaves the macro about 6.8 ns after its clock at the slow
# corner. Where an SRAM's worst read after global placement keeps less than
# pin_edge_read_slack, and pin_edge_out_margin less than the worst path out
# of its read registers, the register that takes each data bit, and the
# enable mux before it, move from where global placement put them to the
# bit's pin, just outside the macro's halo on its pin side; legalisation
# then packs them there. Other SRAMs' registers stay by the logic they feed,
# since the move lengthens the wire from the register to it.
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc read_cone {net depth} {
    # Cells from a data pin's net to the first register, at most depth deep.
    set cells {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        lappend cells $inst
        if {[[$inst getMaster] isSequential] || $depth <= 1} {
            continue
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend cells {*}[read_cone [$out getNet] [expr {$depth - 1}]]
            }
        }
    }
    return $cells
}
set moved 0
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        continue
    }
    set paths [find_timing_paths -path_delay max -scene func_slow -through [get_pins [$inst getName]/A_DOUT*]]
    set read_slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    set registers {}
    foreach iterm [$inst getITerms] {
        if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            foreach cell [read_cone [$iterm getNet] 4] {
                if {[[$cell getMaster] isSequential]} {
                    lappend registers [$cell getName]
                }
            }
        }
    }
    set paths [expr {[llength $registers] ? [find_timing_paths -path_delay max -scene func_slow -from [get_cells $registers]] : {}}]
    set out_slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    if {$read_slack eq "none" || $out_slack eq "none" || $read_slack >= $pin_edge_read_slack
            || $out_slack < $read_slack + $pin_edge_out_margin} {
        puts "placement: [$inst getName] keeps its read registers, read slack $read_slack ns, from them $out_slack ns"
        continue
    }
    puts [format "placement: %s read slack %.3f ns, from its read registers %.3f ns: they move to its pins" \
        [$inst getName] $read_slack $out_slack]
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        if {([$pin yMin] + [$pin yMax]) / 2 < $middle} {
            set y [expr {[$box yMin] - int(($macro_halo + 2.0) * $dbu)}]
        } else {
            set y [expr {[$box yMax] + int(($macro_halo + 1.0) * $dbu)}]
        }
        foreach cell [read_cone [$iterm getNet] 4] {
            if {[$cell isFixed] || [[$cell getMaster] isBlock]} {
                continue
            }
            $cell setLocation $x $y
            incr moved
        }
    }
}
puts "placement: $moved cells of SRAM reads moved to their data pins"

# Repair
# Every port gets a buffer of its own, so the level above sees one known
# cell at each pin. Ties get one each by place. scan_en and test_mode are
# under case analysis in the functional mode, so their nets are buffered by
# name.
estimate_parasitics -placement
buffer_ports
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin

# Spares, legalised with the rest and held where they land
source flow/scripts/spares.tcl

detailed_placement
check_placement
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

source flow/scripts/report.tcl
source flow/scripts/save.tcl
