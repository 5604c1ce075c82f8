# Correlator partition, scan shift and capture at the tester's 25 MHz

create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

source constraints/ocv.sdc
source constraints/ncc_correlator.ports.sdc

# Scan enable
# It reaches the partition through the top's buffer tree, which the top's
# budget of 20 ns at its own port and 5 ns of tree lead to. It opens the
# clock gates while the chains shift; in a capture they follow their enables.
# rst_n, which in test mode the top takes from its own pin, keeps the
# functional budget of the ports file here.
set_input_delay {*}$outside -max 25.0 [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
