# Matcher top level, scan shift and capture at the tester's 25 MHz

# The tester drives both clocks in phase, so paths between them are timed as
# within one clock.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test mode: each domain's reset follows its own pin, past its synchronizer
set_case_analysis 1 [get_ports test_mode]

source constraints/ocv.sdc
source constraints/ncc_matcher.ports.sdc

# Scan enable and chains
# The tester drives and samples them half a period from its edges, as the
# ring does; scan_en reaches flops of both clocks.
set chains_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set chains_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$on_clk -max 20.0 [get_ports scan_en]
set_input_delay {*}$on_clk -min 0.0 [get_ports scan_en]
set_input_delay {*}$on_ring -max 20.0 -add_delay [get_ports scan_en]
set_input_delay {*}$on_ring -min 0.0 -add_delay [get_ports scan_en]
set_input_delay {*}$on_clk -max 20.0 $chains_in
set_input_delay {*}$on_clk -min 0.0 $chains_in
set_output_delay {*}$on_clk -max 20.0 $chains_out
set_output_delay {*}$on_clk -min 0.0 $chains_out
set_input_delay {*}$on_ring -max 20.0 [get_ports {scan_in[8]}]
set_input_delay {*}$on_ring -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$on_ring -max 20.0 [get_ports {scan_out[8]}]
set_output_delay {*}$on_ring -min 0.0 [get_ports {scan_out[8]}]

# Resets
# The tester holds each reset pin inactive while it shifts and pulls it low in
# a capture, driving it half a period from its clock's edges as it drives
# scan_en. In test mode the pin reaches the domain's reset pins directly, so
# recovery and removal are timed from it like data.
set_input_delay {*}$on_clk -max 20.0 [get_ports rst_n]
set_input_delay {*}$on_clk -min 0.0 [get_ports rst_n]
set_input_delay {*}$on_ring -max 20.0 [get_ports ring_rst_n]
set_input_delay {*}$on_ring -min 0.0 [get_ports ring_rst_n]
