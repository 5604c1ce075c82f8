include = "signoff/ncc_correlator.limits.toml"
design = "designs/ncc_correlator.json"

[files]
synth = "build/ncc_correlator/synth.v"
def = "build/ncc_correlator/final.def"
gds = "build/ncc_correlator/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ncc_correlator.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ncc_correlator.shift.sdc"]

# Partition port budgets
# Every partition port is registered at its edge, and the top's flops reach
# these pins across the channel, so the top keeps 4.0 ns of each input cycle
# and 4.5 ns of each output cycle (doc/floorplan.rst derives them).
[[timing.port]]
name = ["tpl_wr_*", "roi_*", "cmd_*", "rst_n", "scan_in*"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["score_*", "scan_out*"]
output_ns = [0.0, 4.5]

# scan_en is held by case analysis in func and timed in shift, where it
# crosses the top's buffer tree at 40 ns
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 25.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and inferred clock gates are given scan_en as their test enable by the layout flow; the RTL ties scan_out low"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The bench runs the partition inside the top, whose other memories need
# their models here too
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Lane clock and unload checks, bound inside the partitions
[[extra_bench]]
top = "ncc_matcher_tb"
files = ["rtl/ncc_sync.sv", "rtl/ncc_reset_sync.sv", "rtl/ncc_sram_256x64.sv", "rtl/ncc_sram_256x48.sv", "rtl/ncc_decimator.sv", "rtl/ncc_stream_in.sv", "rtl/ncc_region_buffer.sv", "rtl/ncc_integral.sv", "rtl/ncc_normalizer.sv", "rtl/ncc_top4.sv", "rtl/ncc_result.sv", "rtl/ncc_ring_node.sv", "rtl/ncc_sequencer.sv", "rtl/ncc_matcher.sv", "tests/tb/ncc_score_pkg.sv", "tests/tb/ncc_stream_source.sv", "tests/tb/ncc_result_sink.sv", "tests/tb/ncc_ring_host.sv", "tests/tb/ncc_matcher_tb.sv", "tests/tb/ncc_lane_checks.sv"]
inc = ["tests/tb"]
plusargs = ["+test=hres_phase +seed=21 +partition_watch"]

# The twelve runs of the main bench with the bound watchers: lane clocks and
# unload words, the paced unload, every normalizer score against the rule,
# clock gates closed when idle and never in test, decimator line writes and
# the integral's unread row. The main bench may not bind inside the design.
[[extra_bench]]
top = "ncc_matcher_tb"
files = ["rtl/ncc_sync.sv", "rtl/ncc_reset_sync.sv", "rtl/ncc_sram_256x64.sv", "rtl/ncc_sram_256x48.sv", "rtl/ncc_decimator.sv", "rtl/ncc_stream_in.sv", "rtl/ncc_region_buffer.sv", "rtl/ncc_integral.sv", "rtl/ncc_normalizer.sv", "rtl/ncc_top4.sv", "rtl/ncc_result.sv", "rtl/ncc_ring_node.sv", "rtl/ncc_sequencer.sv", "rtl/ncc_matcher.sv", "tests/tb/ncc_score_pkg.sv", "tests/tb/ncc_stream_source.sv", "tests/tb/ncc_result_sink.sv", "tests/tb/ncc_ring_host.sv", "tests/tb/ncc_matcher_tb.sv", "tests/checks/ncc_watch_count.sv", "tests/checks/ncc_lane_watch.sv", "tests/checks/ncc_pace_checks.sv", "tests/checks/ncc_score_checks.sv", "tests/units/ncc_unit_checks.sv"]
inc = ["tests/tb"]
plusargs = ["+test=workload", "+test=cases", "+test=backpressure +seed=1", "+test=errors +seed=2", "+test=order +seed=3", "+test=hres_phase +seed=4", "+test=reset_clk +seed=5", "+test=reset_ring +seed=6", "+test=reset_both +seed=7", "+test=ring +seed=8", "+test=rebuild +seed=9", "+test=held +seed=10"]
