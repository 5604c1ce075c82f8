# Correlator partition interfaces, shared by both modes

# Boundary
# The top drives every input from a repeater and loads every output with one.
# Timing views leave the driver out, since it would be counted into each arc.
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Template write, region broadcast and pass command from the top
# Each comes from a top register across the channel and is registered at the
# partition's edge; the floorplan document derives the split of the cycle at
# the 7.5 ns grade.
set from_top [get_ports {tpl_wr_* roi_* cmd_*}]
set_input_delay {*}$outside -max 4.0 $from_top
set_input_delay {*}$outside -min 0.0 $from_top

# Score return to the sequencer's input register
set to_top [get_ports {score_*}]
set_output_delay {*}$outside -max 4.5 $to_top
set_output_delay {*}$outside -min 0.0 $to_top

# Reset
# rst_n comes from the top's reset synchronizer and is released on a clk edge,
# so its recovery and removal are timed like the data from the top.
set_input_delay {*}$outside -max 4.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Scan chains
# A chain enters from the last top register of its top chain and leaves for
# the top's scan output, so it takes the data's budgets. In the functional
# mode the chain's last flop is a functional one and its output is timed too.
set_input_delay {*}$outside -max 4.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4.5 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
