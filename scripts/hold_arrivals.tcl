# Clock arrivals at the top's hold-repaired endpoints and clock gates, one mode and corner a run

source flow/scripts/kit.tcl
source flow/ncc_matcher.tcl

set mode        $::env(HOLD_MODE)
set corner      $::env(HOLD_CORNER)
set views_dir   $::env(HOLD_VIEWS)
set report_file $::env(HOLD_REPORT)

set report [open $report_file w]
proc say {text} {
    global report
    puts $text
    puts $report $text
}
proc fail {text} {
    say "hold-arrivals: FAIL $text"
    exit 1
}

# Design and parasitics
# The order is sign-off's: parasitics first, so that the port budgets find
# the built tree's mean arrival when the constraints are read.
read_liberty [cell_lib $corner]
foreach macro $macros {
    read_liberty [sram_lib $macro $corner]
}
foreach block $blocks {
    read_liberty $views_dir/${block}_$corner.lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach macro $macros {
    read_lef [sram_lef $macro]
}
foreach block $blocks {
    read_lef $views_dir/$block.lef
}
read_def $::env(HOLD_DEF)
read_spef $::env(HOLD_SPEF)

set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc
set_propagated_clock [all_clocks]

# Arrival of a clock's rising edge at a pin, midway between early and late
proc arrival {name {clock clk}} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        fail "no pin $name"
    }
    # The body is run in another frame, so it goes in as a list.
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]
            || ![string is double -strict $early] || ![string is double -strict $late]} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

proc mean {values} {
    if {![llength $values]} {
        return ""
    }
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc read_table {path} {
    set handle [open $path]
    set header [split [gets $handle] \t]
    set rows {}
    while {[gets $handle line] >= 0} {
        set row {}
        foreach key $header value [split $line \t] {
            dict set row $key $value
        }
        lappend rows $row
    }
    close $handle
    if {![llength $rows]} {
        fail "$path holds no rows"
    }
    return $rows
}

# Reference of the port budgets, by clock
say "mode $mode, corner $corner, parasitics $::env(HOLD_SPEF)"
foreach clock {clk ring_clk} {
    set tree_mean($clock) [mean_clock_arrival $clock]
    set references [array names ::clock_arrival::chosen $clock,*]
    if {[llength $references] != 1} {
        fail "expected one reference pin on $clock, found [llength $references]"
    }
    set reference [lindex [split [lindex $references 0] ,] 1]
    set reference_arrival($clock) [arrival $reference $clock]
    if {$reference_arrival($clock) eq ""} {
        fail "no arrival of $clock at $reference"
    }
    say [format "%-8s tree mean arrival at the registers %.4f ns; port budgets reference %s at %.4f ns" \
        $clock $tree_mean($clock) $reference $reference_arrival($clock)]
}

# Worst hold end of the mode
set worst [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
if {$worst eq ""} {
    fail "no hold path in mode $mode"
}
set worst_pin [get_full_name [get_property $worst endpoint]]
say [format "worst hold %.4f ns at %s" [get_property $worst slack] $worst_pin]
with_output_to_variable path [list report_checks -path_delay min -to [get_pins $worst_pin] -format full_clock_expanded -digits 4]
puts $report $path

# Registers of the top, free or behind a gate
set registers [read_table $::env(HOLD_REGISTERS)]
set free {}
set gated {}
array set behind {}
foreach row $registers {
    set name [dict get $row register]
    set cell [get_cells -quiet $name]
    if {$cell eq ""} {
        fail "no register $name"
    }
    set pin [expr {[string match sg13g2_dl* [get_property $cell ref_name]] ? "GATE" : "CLK"}]
    set time [arrival $name/$pin]
    if {$time eq ""} {
        continue
    }
    set gate [dict get $row gate]
    if {$gate eq "free"} {
        lappend free $time
    } elseif {$gate ne "other"} {
        lappend gated $time
        lappend behind($gate) [list $time [dict get $row distance_um]]
    }
}
if {![llength $free] || ![llength $gated]} {
    fail "[llength $free] free and [llength $gated] gated registers on clk"
}
say [format "free registers on clk  %5d, mean %.4f ns, %.4f to %.4f" [llength $free] [mean $free] \
    [tcl::mathfunc::min {*}$free] [tcl::mathfunc::max {*}$free]]
say [format "gated registers on clk %5d, mean %.4f ns, %.4f to %.4f" [llength $gated] [mean $gated] \
    [tcl::mathfunc::min {*}$gated] [tcl::mathfunc::max {*}$gated]]

# Hold-repaired endpoints
# Each hold cell has one endpoint, which is timed once for all its cells.
set table [open $::env(HOLD_TABLE) w]
puts $table [join {pin group gate hold_cells slack start start_kind launch_arrival capture_arrival capture_minus_mean capture_minus_launch} \t]
array set cells_behind {}
array set cells_at {}
set summary {}
set order {}
foreach row [read_table $::env(HOLD_ENDPOINTS)] {
    set name [dict get $row pin]
    if {![info exists cells_at($name)]} {
        lappend order $name
        set cells_at($name) 0
        set kind_of($name) [list [dict get $row group] [dict get $row gate]]
    }
    incr cells_at($name)
}
foreach name $order {
    lassign $kind_of($name) group gate
    set cells $cells_at($name)
    if {$gate ni {- free other}} {
        set cells_behind($gate) [expr {[info exists cells_behind($gate)] ? $cells_behind($gate) + $cells : $cells}]
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        fail "no pin or port $name"
    }
    set ends [find_timing_paths -path_delay min -to $pin -group_path_count 1]
    if {![llength $ends]} {
        puts $table [join [list $name $group $gate $cells untimed - - - - - -] \t]
        dict lappend summary [list $group untimed] [list $cells {} {} {}]
        continue
    }
    # Every property is taken before the next search, which frees the path.
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    set start [get_property $end startpoint]
    set start_name [get_full_name $start]
    set start_port [get_property $start is_port]
    set clock_name [get_name [get_property $end endpoint_clock]]
    set capture_pin [get_property $end endpoint_clock_pin]
    set capture_name [expr {$capture_pin eq "" ? "" : [get_full_name $capture_pin]}]

    set capture [expr {$capture_name eq "" ? "" : [arrival $capture_name $clock_name]}]
    if {$start_port} {
        set kind port
        set launch $reference_arrival($clock_name)
    } else {
        set kind register
        set launch ""
        set cell [get_cells -of_objects $start]
        set master [get_property $cell ref_name]
        if {[string match RM_* $master]} {
            set launch_pin A_CLK
        } elseif {$master in $blocks} {
            set launch_pin clk
        } elseif {[string match sg13g2_dl* $master]} {
            set launch_pin GATE
        } else {
            set launch_pin CLK
        }
        foreach launch_clock {clk ring_clk} {
            set launch [arrival [get_full_name $cell]/$launch_pin $launch_clock]
            if {$launch ne ""} {
                break
            }
        }
    }
    set gap [expr {$capture ne "" ? $capture - $tree_mean($clock_name) : ""}]
    set skew [expr {$capture ne "" && $launch ne "" ? $capture - $launch : ""}]
    puts $table [join [list $name $group $gate $cells [format %.4f $slack] $start_name \
        $kind $launch $capture $gap $skew] \t]
    dict lappend summary [list $group $kind/$clock_name] [list $cells $slack $gap $skew]
}
close $table

# Endpoints by group and start
say ""
say [format "%-10s %-15s %5s %5s %9s %9s %9s" group start ends cells "min slack" "capture" "capture"]
say [format "%-10s %-15s %5s %5s %9s %9s %9s" "" "" "" "" ns "-mean ns" "-launch ns"]
foreach key [lsort [dict keys $summary]] {
    set rows [dict get $summary $key]
    set cells [tcl::mathop::+ {*}[lmap row $rows {lindex $row 0}]]
    set slacks [lmap row $rows {if {[lindex $row 1] eq ""} continue; lindex $row 1}]
    set gaps [lmap row $rows {if {[lindex $row 2] eq ""} continue; lindex $row 2}]
    set skews [lmap row $rows {if {[lindex $row 3] eq ""} continue; lindex $row 3}]
    set numbers [list [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : ""}] [mean $gaps] [mean $skews]]
    set numbers [lmap number $numbers {expr {$number eq "" ? [format %9s -] : [format %9.4f $number]}}]
    say [format "%-10s %-15s %5d %5d %s" {*}$key [llength $rows] $cells [join $numbers " "]]
}

# Clock gates
say ""
say [format "%-44s %5s %5s %8s %8s %8s %8s %8s %8s" gate flops hold clk_pin gclk flops late gclk_to gate_um]
say [format "%-44s %5s %5s %8s %8s %8s %8s %8s %8s" "" "" cells ns ns "mean ns" "vs mean" "flop ns" "mean/max"]
foreach gate [lsort [array names behind]] {
    set times [lmap entry $behind($gate) {lindex $entry 0}]
    set distances [lmap entry $behind($gate) {lindex $entry 1}]
    set flops [mean $times]
    set clock_pin [arrival $gate/CLK]
    set gclk [arrival $gate/GCLK]
    if {$gclk eq "" || $clock_pin eq ""} {
        fail "no arrival at $gate"
    }
    set cells [expr {[info exists cells_behind($gate)] ? $cells_behind($gate) : 0}]
    say [format "%-44s %5d %5d %8.4f %8.4f %8.4f %8.4f %8.4f %4.0f/%-4.0f" $gate [llength $times] $cells $clock_pin $gclk \
        $flops [expr {$flops - $tree_mean(clk)}] [expr {$flops - $gclk}] [mean $distances] [tcl::mathfunc::max {*}$distances]]
}

# Does a gate's distance from its flops make them late?
set pairs {}
foreach gate [array names behind] {
    set distances [lmap entry $behind($gate) {lindex $entry 1}]
    lappend pairs [list [mean $distances] [expr {[mean [lmap entry $behind($gate) {lindex $entry 0}]] - $tree_mean(clk)}]]
}
set mean_x [mean [lmap pair $pairs {lindex $pair 0}]]
set mean_y [mean [lmap pair $pairs {lindex $pair 1}]]
set xy 0.0
set xx 0.0
set yy 0.0
foreach pair $pairs {
    lassign $pair x y
    set xy [expr {$xy + ($x - $mean_x) * ($y - $mean_y)}]
    set xx [expr {$xx + ($x - $mean_x) ** 2}]
    set yy [expr {$yy + ($y - $mean_y) ** 2}]
}
say ""
say [format "gates on clk %d: correlation of mean gate-to-flop distance with the flops' lateness %.2f" \
    [llength $pairs] [expr {$xy / sqrt($xx * $yy)}]]
close $report
