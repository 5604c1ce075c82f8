# Correlator partition, functional mode

source constraints/grade.sdc
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Scan and test logic held off in normal operation
set_case_analysis 0 [get_ports scan_en]
# Clock gates follow their enables and resets their synchronizer
set_case_analysis 0 [get_ports test_mode]

source constraints/ocv.sdc
source constraints/ncc_correlator.ports.sdc
