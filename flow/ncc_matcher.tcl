# Matcher top-level settings, by stage

# Design
set design ncc_matcher
set modes  {func shift}
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set blocks {ncc_correlator}

# Floorplan
set aspect_ratio      1.5
set partition_channel 40.0
set core_margin       4.0

# Macros
set macro_halo        6.0
set macro_gap         40.0
set broadcast_gap     150.0
set integral_channel  60.0

# Pins
set north_layer     Metal4
set east_west_layer Metal3
set pin_spacing     2.0

# Power grid
set rail_width        0.44
set grid_layers       {TopMetal1 TopMetal2}
set strap_width       {TopMetal1 4.0 TopMetal2 5.0}
set strap_pitch       {TopMetal1 60.0 TopMetal2 60.0}
set strap_offset      {TopMetal1 20.0 TopMetal2 20.0}
set sram_strap_width  2.0
set sram_strap_pitch  30.0
set sram_strap_offset 5.0

# Scan
set scan_chains       8
set scan_clocks       {clk ring_clk}
set scan_band         20.0
set sync_first_stages {*.meta* *.stage?0?*}

# Placement
set signal_layers      Metal2-TopMetal1
set routing_adjustment 0.3
set place_density      0.55
set setup_margin       0.0
# SRAMs whose worst read after global placement keeps less than the first,
# and the second less than the paths out of their read registers, have those
# registers moved to the data pins; the move costs the paths out up to the
# length of the wire, about 1 ns on the integral's reads in the third run.
set pin_edge_read_slack 0.6
set pin_edge_out_margin 1.0

# Spare cells
# Groups of common gates for metal-only changes, on a grid over the rows
# where placement put logic (50 um tiles at least 15% full), at about 1% of
# their area; each tie cell drives at most the kit's fanout limit of 8
# inputs (flow/scripts/spares.tcl).
set spare_prefix     spare_
set spare_gates      {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_and2_1 sg13g2_or2_1 sg13g2_inv_1 sg13g2_mux2_1
                      sg13g2_xor2_1 sg13g2_buf_1}
set spare_flop       sg13g2_sdfrbpq_1
set spare_ties       {lo sg13g2_tielo hi sg13g2_tiehi}
set spare_tie_fanout 8
set spare_area_pct   1.0
set spare_keepout    35.0
set spare_tile       50.0
set spare_min_density 0.15

# Clock tree
set clock_buffers    {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_fanout     8
set clock_max_skew   0.3
set sram_leaf_buffer sg13g2_buf_4
set hold_margin      0.1
# Flat timing of the seventh run put the partitions' registers 0.21 ns
# (slow) and 0.10 ns (fast) ahead of the top's on average: each partition
# clock pin lags behind these buffers.
set partition_clock_lag {sg13g2_buf_4 sg13g2_buf_4}
# SRAMs whose reads on the tree keep less than sram_read_margin of slow
# slack are clocked earlier by the difference, from a tree net nearer the
# root, while their inputs keep sram_input_margin; sram_buffer_delay is what
# the new buffer is reckoned to add when the net is chosen.
set sram_read_margin  0.3
set sram_input_margin 0.5
set sram_early_buffer sg13g2_buf_8
set sram_buffer_delay 0.15

# Global route
set layer_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set antenna_diode    sg13g2_antennanp
set antenna_margin   10
# Routed wires came out up to 5% slower at the SRAM address pins than their
# global routes, so repair on the routes keeps 10% of each slew limit.
set slew_margin      10

# Detailed route
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ECO
# The ECO times on the sign-off extractor's parasitics, but the nets it
# routes again are judged only at sign-off, so ends with less than 50 ps of
# setup are mended as well, and hold keeps the layout's 100 ps.
set eco_setup_margin 0.05
set eco_hold_margin  0.1
# The result outputs' hold is referred to the mean clock arrival, which for
# the whole matcher takes in the partitions' registers too. At the fast
# corner that mean lies about 0.12 ns later than the top's own, which left
# m_axis_tdata[62] with +0.12 ns at the top and 0.000 ns in flat timing. So
# each result output with less than 0.2 ns of hold at the top gets a delay
# cell for its port buffer.
set eco_port_hold_ports  {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}
set eco_port_hold_margin 0.2
set eco_port_hold_cell   sg13g2_dlygate4sd1_1

# Power analysis
set ir_limit_pct 2.0
set bump_pitch   140.0
