{
  "top": "ncc_correlator",
  "files": [
    "rtl/ncc_clock_gate.sv",
    "rtl/ncc_sram_512x64.sv",
    "rtl/ncc_lane.sv",
    "rtl/ncc_window.sv",
    "rtl/ncc_template_bank.sv",
    "rtl/ncc_corr_ctrl.sv",
    "rtl/ncc_correlator.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.5, "target_ns": 7.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "ncc_matcher_tb",
    "instance": "dut.u_corr0",
    "files": [
      "rtl/ncc_sync.sv",
      "rtl/ncc_reset_sync.sv",
      "rtl/ncc_sram_256x64.sv",
      "rtl/ncc_sram_256x48.sv",
      "rtl/ncc_decimator.sv",
      "rtl/ncc_stream_in.sv",
      "rtl/ncc_region_buffer.sv",
      "rtl/ncc_integral.sv",
      "rtl/ncc_normalizer.sv",
      "rtl/ncc_top4.sv",
      "rtl/ncc_result.sv",
      "rtl/ncc_ring_node.sv",
      "rtl/ncc_sequencer.sv",
      "rtl/ncc_matcher.sv",
      "tests/tb/ncc_score_pkg.sv",
      "tests/tb/ncc_stream_source.sv",
      "tests/tb/ncc_result_sink.sv",
      "tests/tb/ncc_ring_host.sv",
      "tests/tb/ncc_matcher_tb.sv"
    ],
    "inc": ["tests/tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=cases",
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
  "spec": "doc/interface.rst",
  "model": "model/ncc_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/ncc_correlator.tcl", "sdc": ["constraints/ncc_correlator.func.sdc"]},
  "goal": {"figure": "bench_component_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
