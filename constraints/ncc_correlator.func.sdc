# Correlator partition, functional mode

source constraints/grade.sdc
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Scan held off in normal operation: the chains are shut and the clock
# gates follow their enables
set_case_analysis 0 [get_ports scan_en]

source constraints/ocv.sdc
source constraints/ncc_correlator.ports.sdc
