# Matcher top level, functional mode

source constraints/grade.sdc
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Scan and test logic held off in normal operation: the chains are shut, the
# clock gates follow their enables and each reset goes through its
# synchronizer
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/ocv.sdc
source constraints/ncc_matcher.ports.sdc

# Resets
# Each reset is asserted asynchronously and released by its own domain's
# synchronizer, so only its way to that synchronizer needs a bound, of one
# clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# The release is synchronized, so a hold check on the raw reset means nothing.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Crossings between clk and ring_clk
# The ring node crosses by a toggle handshake whose data word is held until
# the toggle has passed a two-flop synchronizer, so every bit of the word must
# arrive within one clk period of the toggle; the bound holds both ways.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The clocks have no phase relation, so hold across them is no real check.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Scan chains
# In normal operation the last flop of each chain is a functional one, so the
# chain ports take the stream's budgets on clk and the ring's on ring_clk.
set chains_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set chains_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$on_clk -max 3.75 $chains_in
set_input_delay {*}$on_clk -min 0.0 $chains_in
set_output_delay {*}$on_clk -max 3.3 $chains_out
set_output_delay {*}$on_clk -min 0.0 $chains_out
set_input_delay {*}$on_ring -max 20.0 [get_ports {scan_in[8]}]
set_input_delay {*}$on_ring -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$on_ring -max 20.0 [get_ports {scan_out[8]}]
set_output_delay {*}$on_ring -min 0.0 [get_ports {scan_out[8]}]
