# Fill and detailed route

set ::clock_tree_built 1
source flow/scripts/open.tcl

set_routing_layers -signal $signal_layers
lassign [split $signal_layers -] bottom_layer top_layer

# Fill
# Fill cells alone, without decaps, go in before the route, so the router
# sees their pins and rails; decaps break Metal1 spacing here.
filler_placement $fill_cells
global_connect
check_placement

# Route
detailed_route -output_drc $build_dir/route.drc.txt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
check_antennas -report_file $build_dir/route.antenna.txt

# The checkpoint goes first, since extraction drops the router's patches.
source flow/scripts/save.tcl

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set wire_model extracted
source flow/scripts/report.tcl
