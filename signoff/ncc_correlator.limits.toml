# Rotifer-NCC correlator partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 33000                       # twice the partition's estimate of 16,500

[limits]
ir_drop_pct = 1.0                   # the partition's share of 3% per rail; the top has 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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

# Outline fixed at RTL freeze: 865.44 x 1,243.62 um from 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 1076300
