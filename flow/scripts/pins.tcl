# Pin placement

source flow/scripts/open.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set die_width [expr {$die_x1 - $die_x0}]

proc north {name share} {
    # Fixes one pin on the north edge at this share of the die's width.
    global die_x0 die_width die_y1 north_layer
    place_pin -pin_name $name -layer $north_layer -location [list [expr {$die_x0 + $share * $die_width}] $die_y1] -force_to_die_boundary
}

# Clock
# The clock pin sits in the middle of the north edge, so that the tree's root
# is central; at the top every partition's clock pin lies in the middle of its
# own north edge below it.
north clk 0.5

if {$design eq "ncc_correlator"} {
    # Scan
    # Chain c runs down one quarter of the partition and back up the next, so
    # both of its ends lie on the north edge above those quarters.
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        north scan_in\[$chain\] [expr {(4 * $chain + 1) / (4.0 * $scan_chains)}]
        north scan_out\[$chain\] [expr {(4 * $chain + 3) / (4.0 * $scan_chains)}]
    }

    # Data
    # All other ports face the top's logic on the north edge.
    place_pins -hor_layers $east_west_layer -ver_layers $north_layer \
        -exclude left:* -exclude right:* -exclude bottom:* -min_distance $pin_spacing
} else {
    # Scan
    # Chains 0 to 7 start above the partition that they end in, two to each,
    # and chain 8 starts and ends beside the ring node in the middle.
    set partitions [expr {$scan_chains / 2}]
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set share [expr {($chain + 0.5) / $scan_chains}]
        north scan_in\[$chain\] [expr {$share - 0.01}]
        north scan_out\[$chain\] [expr {$share + 0.01}]
    }
    north scan_in\[$scan_chains\] 0.46
    north scan_out\[$scan_chains\] 0.54

    # Stream in on the west, results out on the east
    set west_range *
    set east_range *
    if {[info exists side_pins_in_strip] && $side_pins_in_strip} {
        # In a low outline the pin placer could set stream pins beside a
        # partition, where the top has no logic, so they are held to the
        # edges of the strip above the partitions.
        set strip_y0 $die_y0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] in $blocks} {
                set strip_y0 [expr {max($strip_y0, [[$inst getBBox] yMax] / double($dbu))}]
            }
        }
        set west_range [format "%.2f-%.2f" $strip_y0 $die_y1]
        set east_range $west_range
    }
    set_io_pin_constraint -pin_names [get_ports s_axis_*] -region left:$west_range
    set_io_pin_constraint -pin_names [get_ports m_axis_*] -region right:$east_range
    # Ring, resets and test on the north
    set_io_pin_constraint -pin_names [get_ports {ring_* rst_n ring_rst_n scan_en test_mode}] -region top:*
    place_pins -hor_layers $east_west_layer -ver_layers $north_layer \
        -exclude bottom:* -min_distance $pin_spacing
}

source flow/scripts/save.tcl
