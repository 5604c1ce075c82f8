# Timing-driven placement, repair and legalisation

source flow/scripts/open.tcl

set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# Placement
# From the places of the first placement, which the chains were stitched by.
global_placement -timing_driven -skip_initial_place -density $place_density

# Repair
# Every port gets a buffer of its own, so the level above sees one known
# cell at each pin. Ties get one each by place. scan_en and test_mode are
# under case analysis in the functional mode, so their nets are buffered by
# name.
estimate_parasitics -placement
buffer_ports
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin

detailed_placement
check_placement

source flow/scripts/report.tcl
source flow/scripts/save.tcl
