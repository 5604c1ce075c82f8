# Static IR drop of one supply net on the final database

set ::clock_tree_built 1
source flow/scripts/open.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set net_name $::env(FLOW_NET)
set net [$block findNet $net_name]

# Supply of the slow corner, at which the grid is judged
set supply 1.08
set volts [expr {[$net getSigType] eq "POWER" ? $supply : 0.0}]
set_pdnsim_net_voltage -net $net_name -voltage $volts

proc strap_boxes {net layer} {
    # Boxes of a net's straps on one layer, in microns.
    global dbu
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
                continue
            }
            lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
        }
    }
    return $boxes
}

set sources {}
if {![llength $blocks]} {
    # Partition feed
    # The top's TopMetal2 straps cross the partition's TopMetal1 pins at the
    # top's strap pitch, and each crossing feeds the pin below it.
    foreach box [strap_boxes $net TopMetal1] {
        lassign $box x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2}]
        for {set y [expr {$y0 + $feed_offset}]} {$y < $y1} {set y [expr {$y + $feed_pitch}]} {
            lappend sources [list $x $y]
        }
    }
} else {
    # Bumps of the top
    # An area array of bumps at one pitch over the whole die, the partitions
    # included, alternating VDD and VSS like a chessboard. Each bump lands on
    # the nearest TopMetal2 strap of its net, so the partitions are fed
    # straight down through one via onto their TopMetal1 pins and the top's
    # own cells through the strip's grid.
    set straps [strap_boxes $net TopMetal2]
    set die [$block getDieArea]
    set width  [expr {[$die dx] / double($dbu)}]
    set height [expr {[$die dy] / double($dbu)}]
    set columns [expr {int($width / $bump_pitch)}]
    set rows    [expr {int($height / $bump_pitch)}]
    set x_start [expr {($width - ($columns - 1) * $bump_pitch) / 2}]
    set y_start [expr {($height - ($rows - 1) * $bump_pitch) / 2}]
    set parity [expr {$net_name eq "VDD" ? 0 : 1}]
    for {set i 0} {$i < $columns} {incr i} {
        for {set j 0} {$j < $rows} {incr j} {
            if {($i + $j) % 2 != $parity} {
                continue
            }
            set x [expr {$x_start + $i * $bump_pitch}]
            set y [expr {$y_start + $j * $bump_pitch}]
            set best ""
            foreach box $straps {
                lassign $box x0 y0 x1 y1
                if {$x < $x0 || $x > $x1} {
                    continue
                }
                set centre [expr {($y0 + $y1) / 2}]
                if {$best eq "" || abs($centre - $y) < abs($best - $y)} {
                    set best $centre
                }
            }
            if {$best ne ""} {
                lappend sources [list $x $best]
            }
        }
    }
}

set source_file $build_dir/ir_$net_name.sources.csv
set file [open $source_file w]
foreach point $sources {
    puts $file [format "%.3f, %.3f, %.1f, %.3f" {*}$point 4.0 $volts]
}
close $file

# Sources as sign-off takes them, for the power table of its configuration
set layer [expr {[llength $blocks] ? "TopMetal2" : "TopMetal1"}]
set file [open $build_dir/ir_$net_name.sources.toml w]
puts $file "sources.$net_name = \[[join [lmap point $sources {format {["%s", %.2f, %.2f]} $layer {*}$point}] {, }]\]"
close $file

# Drop
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
with_output_to_variable text {
    analyze_power_grid -net $net_name -corner func_slow -vsrc $source_file \
        -voltage_file $build_dir/ir_$net_name.voltage.csv
}
puts $text

set worst ""
regexp {Worstcase IR drop\s*:\s*([-0-9.eE]+)} $text -> worst
set report [open $build_dir/ir_$net_name.txt w]
puts $report $text
puts $report [format "sources %d on %s" [llength $sources] $layer]
if {$worst ne ""} {
    set percent [expr {100.0 * abs($worst) / $supply}]
    puts $report [format "drop %.2f mV, %.3f %% of %.2f V, limit %.1f %%" [expr {1000 * abs($worst)}] $percent $supply $ir_limit_pct]
}
close $report
if {$worst eq "" || $percent > $ir_limit_pct} {
    puts "ir: $net_name misses the limit of $ir_limit_pct %"
    exit 1
}
