{
  "top": "ncc_matcher",
  "files": ["build/eco/src/rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.5, "target_ns": 7.5},
    {"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "ncc_matcher_tb",
    "files": [
      "build/eco/src/tests/tb/ncc_score_pkg.sv",
      "build/eco/src/tests/tb/ncc_stream_source.sv",
      "build/eco/src/tests/tb/ncc_result_sink.sv",
      "build/eco/src/tests/tb/ncc_ring_host.sv",
      "build/eco/src/tests/tb/ncc_matcher_tb.sv"
    ],
    "inc": ["build/eco/src/tests/tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=cases +cases=exact_paste,lanes_low,lanes_high,template_errors,extremes,threshold_zero,ordering,divider_low_bits",
      "+test=backpressure +seed=1",
      "+test=errors +seed=2",
      "+test=order +seed=3",
      "+test=hres_phase +seed=4",
      "+test=reset_clk +seed=5",
      "+test=reset_ring +seed=6",
      "+test=reset_both +seed=7",
      "+test=ring +seed=8",
      "+test=rebuild +seed=9",
      "+test=held +seed=10"
    ]
  },
  "spec": "build/eco/src/doc/interface.rst",
  "model": "build/eco/src/model/ncc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "ncc_correlator"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/ncc_matcher.tcl", "sdc": ["constraints/ncc_matcher.func.sdc"]},
  "goal": {"figure": "bench_component_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
