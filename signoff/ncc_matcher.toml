include = "signoff/ncc_matcher.limits.toml"
design = "designs/ncc_matcher.json"

[files]
synth = "build/ncc_matcher/synth.v"
def = "build/ncc_matcher/final.def"
gds = "build/ncc_matcher/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ncc_matcher.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ncc_matcher.shift.sdc"]

# Scan and test port budgets
# Chain 8 runs on ring_clk and takes the ring's budget; chains 0 to 7 run on
# clk and take the image stream's. In shift every port is timed at 40 ns.
[[timing.port]]
name = ["scan_in[8]", "scan_out[8]"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# The stream ports keep their functional budgets in shift, where they
# capture like any other input
[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["shift"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.3]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and the test enables of inferred clock gates are added by the layout flow; the RTL ties scan_out low"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# The correlator partition, hardened at its own level
[[macro]]
name = "ncc_correlator"
lef = "build/ncc_correlator/ncc_correlator.lef"
gds = "build/ncc_correlator/final.gds"
lib = { slow = "build/ncc_correlator/ncc_correlator_slow.lib", typical = "build/ncc_correlator/ncc_correlator_typ.lib", fast = "build/ncc_correlator/ncc_correlator_fast.lib" }
