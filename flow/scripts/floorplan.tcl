# Outline, rows and tracks

source flow/scripts/open.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
    if {[$lib findSite $site] ne "NULL"} {
        set site_width [expr {[[$lib findSite $site] getWidth] / double($dbu)}]
        set row_height [expr {[[$lib findSite $site] getHeight] / double($dbu)}]
    }
}

# Area to hold
# Flops count at the area of their scan twins, which the next stage puts in.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twins [$master getName]]} {
        set master [$db findMaster [dict get $scan_twins [$master getName]]]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

if {![llength $blocks]} {
    # Partition outline
    # The core is as wide as a template macro with a side channel on each
    # side, and as tall as the starting utilization asks.
    set macro_width 0.0
    foreach macro $macros {
        set macro_width [expr {max($macro_width, [[$db findMaster $macro] getWidth] / double($dbu))}]
    }
    set sites [expr {int(ceil(($macro_width + 2 * $side_channel) / $site_width))}]
    set core_width [expr {$sites * $site_width}]
    set core_height [expr {($cell_area + $macro_area) / $utilization / $core_width}]
    set rows [expr {int(ceil($core_height / $row_height))}]
    # Once the outline is frozen, its rows are held, and the utilization
    # that a new netlist gives in it is only reported.
    if {[info exists frozen_rows]} {
        set rows $frozen_rows
    }
} else {
    # Top outline
    # The partitions stand in a row along the south edge, a channel apart, and
    # the top's own strip above them gives the outline its aspect ratio.
    set partition [$db findMaster [lindex $blocks 0]]
    set partition_width  [expr {[$partition getWidth] / double($dbu)}]
    set partition_height [expr {[$partition getHeight] / double($dbu)}]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $blocks} {
            incr count
        }
    }
    set row_width [expr {$count * $partition_width + ($count - 1) * $partition_channel}]
    set sites [expr {int(ceil($row_width / $site_width))}]
    set core_width [expr {$sites * $site_width}]
    set die_height [expr {($core_width + 2 * $core_margin) / $aspect_ratio}]
    set rows [expr {int(round(($die_height - 2 * $core_margin) / $row_height))}]
    # An outline with an area goal is given in rows, since rounding a ratio
    # to whole rows can take it over the goal.
    if {[info exists core_rows]} {
        set rows $core_rows
    }
    set partition_area [expr {$count * $partition_width * $partition_height}]
    set macro_area [expr {$macro_area - $partition_area}]
}

# The margins are whole sites and whole rows, so that the die keeps its
# corner at the origin and its abstract at the top needs no offset.
set margin_x [expr {ceil($core_margin / $site_width - 1e-6) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height - 1e-6) * $row_height}]
initialize_floorplan -site $site -rows $rows -sites $sites -core_space [list $margin_y $margin_y $margin_x $margin_x]

# Tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2
align_tracks

# Figures for the floorplan document
set core [$block getCoreArea]
set core_um2 [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set report [open $build_dir/floorplan.txt w]
puts $report [format "die_um        %.2f x %.2f" [expr {[[$block getDieArea] dx] / double($dbu)}] [expr {[[$block getDieArea] dy] / double($dbu)}]]
puts $report [format "core_um       %.2f x %.2f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $report [format "cell_area_um2 %.0f (flops as scan twins)" $cell_area]
puts $report [format "macro_area_um2 %.0f" $macro_area]
if {[llength $blocks]} {
    puts $report [format "partition_area_um2 %.0f" $partition_area]
    puts $report [format "top_strip_utilization %.3f" [expr {($cell_area + $macro_area) / ($core_um2 - $partition_area - ($count - 1) * $partition_channel * $partition_height)}]]
}
puts $report [format "utilization   %.3f" [expr {($cell_area + $macro_area + ([llength $blocks] ? $partition_area : 0)) / $core_um2}]]
close $report

source flow/scripts/save.tcl
