# Spare cells for later metal-only changes
#
# Sourced by the placement stage after global placement and repair, before
# legalisation. Groups of the kit's common gates stand on a regular grid over
# the level's standard-cell area, none within spare_keepout of a macro, a
# partition or the core's edge, so that none lies in a channel or under a
# macro. The standard-cell area is that of the rows in the tiles of
# spare_tile um that global placement filled to at least spare_min_density
# with cells, so that no group stands in an empty stretch of rows, far from
# any logic that a change would touch. The grid's pitch is the largest that
# gives spare_area_pct of that area. Every input is tied, each tie cell driving at most
# spare_tie_fanout inputs, and every output is left open. The gates and ties
# are dont_touch; the spare flop is clocked from clk and left free, so that
# the tree builder takes it in and later stages may size it. Every spare
# cell's name starts with spare_prefix, and the list with locations is
# written to STAGE.spares.txt by the final stage.

set spare_block [ord::get_db_block]
set spare_dbu   [$spare_block getDbUnitsPerMicron]

proc spare_um {value} {
    expr {$value / double($::spare_dbu)}
}

# Row area and the boxes to keep away from
set spare_row_area 0.0
set spare_rows {}
foreach row [$spare_block getRows] {
    set box [$row getBBox]
    set spare_row_area [expr {$spare_row_area + [spare_um [$box dx]] * [spare_um [$box dy]]}]
    lappend spare_rows [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
}
set spare_hard {}
foreach inst [$spare_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend spare_hard [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
    }
}
set spare_core [$spare_block getCoreArea]
set spare_core_box [list [spare_um [$spare_core xMin]] [spare_um [$spare_core yMin]] \
                         [spare_um [$spare_core xMax]] [spare_um [$spare_core yMax]]]

# Tiles of the standard-cell area
# Row area and placed cell area by tile; a tile counts where its cells fill
# at least spare_min_density of its rows.
lassign $spare_core_box cx0 cy0 cx1 cy1
proc spare_tile_of {x y} {
    global cx0 cy0 spare_tile
    list [expr {int(floor(($x - $cx0) / $spare_tile))}] [expr {int(floor(($y - $cy0) / $spare_tile))}]
}
set spare_tile_rows [dict create]
foreach row $spare_rows {
    lassign $row x0 y0 x1 y1
    set ty [lindex [spare_tile_of $x0 [expr {($y0 + $y1) / 2}]] 1]
    for {set tx [lindex [spare_tile_of $x0 $y0] 0]} {$tx <= [lindex [spare_tile_of $x1 $y0] 0]} {incr tx} {
        set left  [expr {max($x0, $cx0 + $tx * $spare_tile)}]
        set right [expr {min($x1, $cx0 + ($tx + 1) * $spare_tile)}]
        if {$right > $left} {
            dict set spare_tile_rows "$tx $ty" [expr {([dict exists $spare_tile_rows "$tx $ty"] ?
                [dict get $spare_tile_rows "$tx $ty"] : 0.0) + ($right - $left) * ($y1 - $y0)}]
        }
    }
}
set spare_tile_cells [dict create]
foreach inst [$spare_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set key [spare_tile_of [spare_um [expr {([$box xMin] + [$box xMax]) / 2}]] [spare_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    dict set spare_tile_cells $key [expr {([dict exists $spare_tile_cells $key] ? [dict get $spare_tile_cells $key] : 0.0)
        + [spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
}
set spare_cell_area 0.0
set spare_logic_tiles [dict create]
dict for {key rows} $spare_tile_rows {
    set cells [expr {[dict exists $spare_tile_cells $key] ? [dict get $spare_tile_cells $key] : 0.0}]
    if {$rows > 0 && $cells / $rows >= $spare_min_density} {
        dict set spare_logic_tiles $key 1
        set spare_cell_area [expr {$spare_cell_area + $rows}]
    }
}

proc spare_point_ok {x y} {
    global spare_rows spare_hard spare_core_box spare_keepout spare_logic_tiles
    lassign $spare_core_box cx0 cy0 cx1 cy1
    if {![dict exists $spare_logic_tiles [spare_tile_of $x $y]]} {
        return 0
    }
    if {$x < $cx0 + $spare_keepout || $x > $cx1 - $spare_keepout
            || $y < $cy0 + $spare_keepout || $y > $cy1 - $spare_keepout} {
        return 0
    }
    foreach box $spare_hard {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - $spare_keepout && $x < $x1 + $spare_keepout
                && $y > $y0 - $spare_keepout && $y < $y1 + $spare_keepout} {
            return 0
        }
    }
    foreach row $spare_rows {
        lassign $row x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

# A group's masters and its area
set spare_masters {}
set spare_group_area 0.0
foreach name [concat $spare_gates [list $spare_flop]] {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no master $name"
    }
    dict set spare_masters $name $master
    set spare_group_area [expr {$spare_group_area + [spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
}
set spare_tie_lo [[ord::get_db] findMaster [dict get $spare_ties lo]]
set spare_tie_area [expr {[spare_um [$spare_tie_lo getWidth]] * [spare_um [$spare_tie_lo getHeight]]}]

# Inputs of a group, each with the level it is tied to: the flop's reset is
# held inactive and its scan enable off, every other input is tied low.
proc spare_inputs {name} {
    global spare_masters spare_flop
    set inputs {}
    foreach mterm [[dict get $spare_masters $name] getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL} || [$mterm getIoType] ne "INPUT"} {
            continue
        }
        set level lo
        if {$name eq $spare_flop && [$mterm getName] eq "RESET_B"} {
            set level hi
        }
        lappend inputs [list [$mterm getName] $level]
    }
    return $inputs
}
set spare_lo_inputs 0
set spare_hi_inputs 0
foreach name [concat $spare_gates [list $spare_flop]] {
    foreach input [spare_inputs $name] {
        incr spare_[lindex $input 1]_inputs
    }
}
set spare_ties_per_group [expr {int(ceil($spare_lo_inputs / double($spare_tie_fanout)))
                                + int(ceil($spare_hi_inputs / double($spare_tie_fanout)))}]
set spare_group_area [expr {$spare_group_area + $spare_ties_per_group * $spare_tie_area}]

# Grid
# Pitches shrink by 2% from the one that an evenly filled core would need
# until the points on rows, clear of macros and edges, give the area.
set spare_target [expr {int(ceil($spare_area_pct / 100.0 * $spare_cell_area / $spare_group_area))}]
set spare_pitch [expr {sqrt($spare_cell_area / double($spare_target))}]
while 1 {
    set spare_points {}
    for {set y [expr {$cy0 + $spare_pitch / 2}]} {$y < $cy1} {set y [expr {$y + $spare_pitch}]} {
        for {set x [expr {$cx0 + $spare_pitch / 2}]} {$x < $cx1} {set x [expr {$x + $spare_pitch}]} {
            if {[spare_point_ok $x $y]} {
                lappend spare_points [list $x $y]
            }
        }
    }
    if {[llength $spare_points] >= $spare_target || $spare_pitch < 10.0} {
        break
    }
    set spare_pitch [expr {$spare_pitch * 0.98}]
}
if {[llength $spare_points] < $spare_target} {
    error "spares: [llength $spare_points] grid points for $spare_target groups"
}

# Groups
set spare_clock [get_nets -of_objects [get_ports clk]]
set spare_clock_net [$spare_block findNet [get_full_name $spare_clock]]
set spare_count 0
set spare_group 0
foreach point $spare_points {
    lassign $point x y
    set group ${spare_prefix}g[incr spare_group]
    set tie_nets {}
    set group_nets {}
    set tie_load {lo 0 hi 0}
    set tie_count {lo 0 hi 0}
    set cells {}
    foreach name [concat $spare_gates [list $spare_flop]] {
        set cell ${group}_[regsub {^sg13g2_} $name {}]
        place_inst -name $cell -cell $name -location [list $x $y] -status PLACED
        lappend cells $cell
        set inst [$spare_block findInst $cell]
        foreach input [spare_inputs $name] {
            lassign $input pin level
            # A new tie cell once the last one drives its limit
            if {[dict get $tie_load $level] % $spare_tie_fanout == 0} {
                set tie ${group}_tie_${level}[dict get $tie_count $level]
                dict incr tie_count $level
                place_inst -name $tie -cell [dict get $spare_ties $level] -location [list $x $y] -status PLACED
                lappend cells $tie
                set tie_net [odb::dbNet_create $spare_block ${tie}_net]
                set tie_inst [$spare_block findInst $tie]
                foreach iterm [$tie_inst getITerms] {
                    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                        $iterm connect $tie_net
                    }
                }
                dict set tie_nets $level $tie_net
                lappend group_nets ${tie}_net
            }
            dict incr tie_load $level
            [$inst findITerm $pin] connect [dict get $tie_nets $level]
        }
        if {$name eq $spare_flop} {
            [$inst findITerm CLK] connect $spare_clock_net
        }
    }
    # The gates and ties keep their cells and nets; the flop stays free.
    foreach net $group_nets {
        set_dont_touch [get_nets $net]
    }
    foreach cell $cells {
        if {![string match *_[regsub {^sg13g2_} $spare_flop {}] $cell]} {
            set_dont_touch [get_cells $cell]
        }
    }
    incr spare_count [llength $cells]
}
global_connect
puts [format "spares: %d groups of %d cells (%d ties each), %d cells in all, %.0f um2 = %.2f%% of %.0f um2 of rows in %d tiles of standard cells (%.0f um2 of rows in all), pitch %.1f um" \
    $spare_group [expr {$spare_count / $spare_group}] $spare_ties_per_group $spare_count \
    [expr {$spare_group * $spare_group_area}] [expr {100.0 * $spare_group * $spare_group_area / $spare_cell_area}] \
    $spare_cell_area [dict size $spare_logic_tiles] $spare_row_area $spare_pitch]
