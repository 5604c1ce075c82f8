# Macro placement and keep-outs

source flow/scripts/open.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

proc instances_of {master} {
    # Instances of one master, in order of name.
    lsort [lmap cell [get_cells -filter "ref_name == $master"] {get_full_name $cell}]
}

proc size_of {name} {
    global dbu
    set master [[[ord::get_db_block] findInst $name] getMaster]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc on_grid {value origin step} {
    # Rounds a coordinate down to the site or row grid of the core.
    expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

proc place {name x y orientation} {
    global core_x0 core_y0 site_width row_height
    set x [on_grid $x $core_x0 $site_width]
    set y [on_grid $y $core_y0 $row_height]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

if {$design eq "ncc_correlator"} {
    # Template banks
    # Both banks lie unrotated across the south end, one above the other and
    # face to face: the lower one mirrored with its pins up, the upper one with
    # its pins down. Bit i of both banks then stands at the same x, and the bank
    # registers and the bank mux fill the channel between them.
    lassign [instances_of [lindex $macros 0]] lower upper
    lassign [size_of $lower] width height
    set x [expr {($core_x0 + $core_x1 - $width) / 2}]
    place $lower $x $core_y0 MX
    place $upper $x [expr {$core_y0 + $height + $bank_channel}] R0
} else {
    # Partitions
    # In a row along the south edge, a plain channel apart, with their ports on
    # their north edges facing the top's logic.
    set partitions [instances_of [lindex $blocks 0]]
    lassign [size_of [lindex $partitions 0]] partition_width partition_height
    # Each partition starts from the placed edge of the one before, since the
    # grid rounds down and must never widen a channel beyond its limit.
    set x $core_x0
    foreach partition $partitions {
        place $partition $x $core_y0 R0
        set x_max [[[$block findInst $partition] getBBox] xMax]
        set x [expr {$x_max / double($dbu) + $partition_channel}]
    }
    set strip_y0 [expr {$core_y0 + $partition_height}]

    # Region buffer
    # The two full-resolution macros side by side in the middle of the strip's
    # south side, pins down towards the partitions' ports, with the broadcast
    # registers in the gap below them.
    lassign [instances_of RM_IHPSG13_1P_512x64_c2_bm_bist] region0 region1
    lassign [size_of $region0] width height
    set y [expr {$strip_y0 + $broadcast_gap}]
    set x [expr {($core_x0 + $core_x1) / 2 - $width - $macro_gap / 2}]
    place $region0 $x $y R0
    place $region1 [expr {$x + $width + $macro_gap}] $y R0

    # Half-resolution region
    # At the west end beside the stream input and the decimator, at the same
    # height and facing the same way.
    set half [instances_of RM_IHPSG13_1P_256x64_c2_bm_bist]
    place $half [expr {$core_x0 + $macro_gap}] $y R0

    # Integral sums
    # Two by two at the east end against the north edge, rows face to face
    # around a channel for the window sums, with the normalizer, top-4 list and
    # result logic south of them.
    lassign [instances_of RM_IHPSG13_1P_256x48_c2_bm_bist] quad0 quad1 quad2 quad3
    lassign [size_of $quad0] width height
    set x0 [expr {$core_x1 - 2 * $width - 2 * $macro_gap}]
    set x1 [expr {$core_x1 - $width - $macro_gap}]
    if {![info exists north_margin]} {
        set north_margin $macro_gap
    }
    set y_upper [expr {$core_y1 - $height - $north_margin}]
    set y_lower [expr {$y_upper - $integral_channel - $height}]
    place $quad0 $x0 $y_lower MX
    place $quad1 $x1 $y_lower MX
    place $quad2 $x0 $y_upper R0
    place $quad3 $x1 $y_upper R0

    # Channels between the partitions stay plain
    foreach partition [lrange $partitions 0 end-1] {
        set box [[[$block findInst $partition] getBBox] xMax]
        set x [expr {$box / double($dbu)}]
        create_blockage -region [list $x $core_y0 [expr {$x + $partition_channel}] $strip_y0]
    }
}

# Keep-outs
# No rows within the halo of any macro, so that its pins keep room for
# buffers and wires of their own.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/scripts/save.tcl
