# Final database, netlist and constraints for the hand-off

set ::clock_tree_built 1
source flow/scripts/open.tcl

global_connect
check_placement

# Checks of the routed layout
detailed_route -check_only -output_drc $build_dir/final.drc.txt
set antennas [check_antennas -report_file $build_dir/final.antenna.txt]
puts "final: $antennas antenna violations"

source flow/scripts/save.tcl

# Constraints as the tree leaves them, one file a mode
foreach mode $modes {
    write_sdc -mode $mode $build_dir/final.$mode.sdc
}

# The ECO's wires, unchanged here, as the open extractor reads them
read_corner_spefs $::env(FLOW_SPEF)
set wire_model extracted
source flow/scripts/report.tcl
