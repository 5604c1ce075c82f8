# Timing and area of a checkpoint, for the run records

estimate_parasitics -placement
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
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/$stage.electrical.txt
