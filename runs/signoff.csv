name,figure,value
ncc_correlator,bench_component_cycles,37047
ncc_correlator,bench_isolated_cycles,37607
ncc_correlator,cell_area_um2,271501
ncc_correlator,core_area_um2,1.05258e+06
ncc_correlator,die_area_um2,1.07628e+06
ncc_correlator,excepted_endpoints,0
ncc_correlator,exceptions,1
ncc_correlator,hold_slack_ns,0.074761
ncc_correlator,period_ns,7.5
ncc_correlator,power_mw,14.7124
ncc_correlator,setup_slack_ns,0.384948
ncc_correlator,synth_cells,11424
ncc_correlator,timed_endpoints,13485
ncc_correlator,wire_length_um,781489
ncc_matcher,bench_component_cycles,37047
ncc_matcher,bench_isolated_cycles,37607
ncc_matcher,cell_area_um2,555687
ncc_matcher,core_area_um2,8.54429e+06
ncc_matcher,die_area_um2,8.61919e+06
ncc_matcher,excepted_endpoints,168
ncc_matcher,exceptions,9
ncc_matcher,hold_slack_ns,0.101413
ncc_matcher,max_delays_ns,7.5
ncc_matcher,period_ns,7.5
ncc_matcher,power_mw,82.2876
ncc_matcher,setup_slack_ns,0.248844
ncc_matcher,synth_cells,22777
ncc_matcher,timed_endpoints,27978
ncc_matcher,wire_length_um,2.89277e+06
ncc_matcher_compact,bench_component_cycles,37047
ncc_matcher_compact,bench_isolated_cycles,37607
ncc_matcher_compact,cell_area_um2,554100
ncc_matcher_compact,core_area_um2,6.91938e+06
ncc_matcher_compact,die_area_um2,6.99037e+06
ncc_matcher_compact,excepted_endpoints,168
ncc_matcher_compact,exceptions,9
ncc_matcher_compact,hold_slack_ns,0.050412
ncc_matcher_compact,max_delays_ns,7.5
ncc_matcher_compact,period_ns,7.5
ncc_matcher_compact,power_mw,82.2819
ncc_matcher_compact,setup_slack_ns,0.132751
ncc_matcher_compact,synth_cells,22794
ncc_matcher_compact,timed_endpoints,27978
ncc_matcher_compact,wire_length_um,2.84963e+06
ncc_matcher_eco,bench_component_cycles,37047
ncc_matcher_eco,bench_isolated_cycles,37607
ncc_matcher_eco,cell_area_um2,555687
ncc_matcher_eco,core_area_um2,8.54429e+06
ncc_matcher_eco,die_area_um2,8.61919e+06
ncc_matcher_eco,excepted_endpoints,168
ncc_matcher_eco,exceptions,9
ncc_matcher_eco,hold_slack_ns,0.101413
ncc_matcher_eco,max_delays_ns,7.5
ncc_matcher_eco,period_ns,7.5
ncc_matcher_eco,power_mw,82.2878
ncc_matcher_eco,setup_slack_ns,0.248825
ncc_matcher_eco,synth_cells,22794
ncc_matcher_eco,timed_endpoints,27978
ncc_matcher_eco,wire_length_um,2.901e+06
