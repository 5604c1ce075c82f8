# Correlator partition settings, by stage

# Design
set design ncc_correlator
set modes  {func shift}
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist}
set blocks {}

# Floorplan
set utilization  0.52
set core_margin  4.0
set side_channel 36.0

# Macros
set macro_halo   6.0
set bank_channel 100.0

# Pins
set north_layer     Metal4
set east_west_layer Metal3
set pin_spacing     2.0

# Power grid
set rail_width       0.44
set grid_layers      {TopMetal1}
set strap_width      {TopMetal1 4.0}
set strap_pitch      {TopMetal1 60.0}
set strap_offset     {TopMetal1 20.0}
set sram_strap_width  2.0
set sram_strap_pitch  30.0
set sram_strap_offset 5.0

# Scan
set scan_chains       2
set scan_clocks       {clk}
set scan_band         20.0
set sync_first_stages {*.meta* *.stage?0?*}

# Placement
set signal_layers      Metal2-Metal5
set routing_adjustment 0.3
set place_density      0.62
set setup_margin       0.0
