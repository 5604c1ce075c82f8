# Timing and area of a checkpoint, for the run records

# Wires as the stage knows them: placed, globally routed or extracted
if {![info exists wire_model]} {
    set wire_model placement
}
if {$wire_model ne "extracted"} {
    estimate_parasitics -$wire_model
}

set report $build_dir/$stage.timing.txt
set summary [open $build_dir/$stage.summary.txt w]
foreach scene [get_scenes] {
    set name [$scene name]
    puts $summary [format "%-11s setup_wns %8.3f  setup_tns %10.3f  hold_wns %8.3f  hold_tns %9.3f" $name \
        [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
        [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
}
close $summary

report_checks -path_delay max -scenes func_slow -group_path_count 40 -sort_by_slack -format end > $report
report_checks -path_delay max -scenes func_slow -group_path_count 10 -sort_by_slack -fields {fanout capacitance slew} >> $report
report_checks -path_delay max -scenes shift_slow -group_path_count 5 -fields {fanout} >> $report
report_checks -path_delay min -scenes func_fast -group_path_count 5 >> $report
report_checks -path_delay min -scenes func_slow -group_path_count 5 >> $report
report_design_area > $build_dir/$stage.area.txt
source flow/scripts/classes.tcl
report_end_classes $build_dir/$stage.classes.txt func_slow 0.0
report_end_classes $build_dir/$stage.classes.txt func_slow 1.0 a

# Spare cells with their places, which every stage after placement keeps
if {[info exists spare_prefix]} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set lines {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ${spare_prefix}* [$inst getName]]} {
            lassign [$inst getLocation] x y
            lappend lines [format "%-36s %-18s %10.2f %10.2f %s" [$inst getName] [[$inst getMaster] getName] \
                [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getPlacementStatus]]
        }
    }
    set spares [open $build_dir/$stage.spares.txt w]
    puts $spares "# spare cells of $design at $stage: [llength $lines]; instance, cell, x and y of the lower left corner in um, status"
    puts $spares [join [lsort $lines] \n]
    close $spares
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/$stage.electrical.txt

# Clock tree
# Latency and skew first count the tree inside a partition too, as its
# timing model gives it. The arrivals below it are those of the rising edge,
# midway between early and late, at the registers alone: SRAMs are clocked
# early on purpose, and a partition's own registers are added to its clock
# pin's arrival from the partition's report.
proc register_arrivals {scene clock} {
    set registers {}
    set blocks {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
        set master [get_property [$pin instance] ref_name]
        if {[string match RM_IHPSG13_* $master] || [string match *lgcp* $master]} {
            continue
        }
        with_output_to_variable text {
            report_arrival -scene $scene -digits 4 $pin
        }
        if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] || $early eq "---"} {
            continue
        }
        set arrival [expr {($early + $late) / 2}]
        if {[get_property [$pin instance] is_hierarchical] || $master in $::blocks} {
            lappend blocks [format "%s %.3f" [get_full_name $pin] $arrival]
        } else {
            lappend registers $arrival
        }
    }
    set line [format "%-9s %-10s registers %5d  arrival %.3f to %.3f, spread %.3f" $clock $scene [llength $registers] \
        [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] \
        [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]]
    foreach block $blocks {
        append line "\n          block clock pin $block"
    }
    return $line
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set clocks $build_dir/$stage.clock.txt
    file delete $clocks
    foreach scene {func_slow func_fast} {
        report_clock_latency -scenes $scene -include_internal_latency -digits 3 >> $clocks
        report_clock_skew -scenes $scene -include_internal_latency -digits 3 >> $clocks
    }
    set arrivals [open $build_dir/$stage.arrivals.txt w]
    foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
        foreach scene {func_slow func_fast} {
            puts $arrivals [register_arrivals $scene $clock]
        }
    }
    close $arrivals
}
