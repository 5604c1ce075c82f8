# Rotifer-NCC matcher, top level in the compact outline: the specification's limits, the same as the top's but for the outline
kind = "block"
kit = "ihp-sg13g2"
cells = 30000                       # twice the top's own estimate of 15,000

[limits]
ir_drop_pct = 2.0                   # the top's share of 3% per rail; the partition has 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[corner]]
name = "slow_1p08V_125C"
[[corner]]
name = "typ_1p20V_25C"
[[corner]]
name = "fast_1p32V_m40C"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.333                   # 120 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0                    # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 40.0                    # 25 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func", "shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20.0

[[goal]]
figure = "bench_component_cycles"   # FIGURE component_cycles from the sustained workload
max = 40000

[[goal]]
figure = "bench_isolated_cycles"    # FIGURE isolated_cycles: one component from idle, templates loaded
max = 40000
