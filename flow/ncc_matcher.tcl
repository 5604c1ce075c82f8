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
