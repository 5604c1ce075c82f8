# IHP SG13G2 files and facts that every stage uses

# The views are those of the kit's set-up for the open flow, which sign-off
# reads too: its technology LEF has other via rules than the kit's own.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

set tech_lef     $platform_dir/lef/sg13g2_tech.lef
set cell_lef     $platform_dir/lef/sg13g2_stdcell.lef
set site         CoreSite

# Liberty by corner, cells first
# The flow times the slow and fast corners; the typical one serves the views.
set corner_suffix {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
# The SRAMs' fast view is characterised at -55 C, the nearest to the cells' -40 C.
set sram_suffix   {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

proc cell_lib {corner} {
    global platform_dir corner_suffix
    return $platform_dir/lib/sg13g2_stdcell_[dict get $corner_suffix $corner].lib
}

# The set-up's SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 under a
# unit of pF, which no load meets, and repair then buffers every read bit at
# the pins for nothing. The kit's own files have the same tables with 0.064 pF,
# so the flow reads those.
proc sram_lib {macro corner} {
    global sram_suffix
    return $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_[dict get $sram_suffix $corner].lib
}

proc sram_lef {macro} {
    global platform_dir
    return $platform_dir/lef/$macro.lef
}

# Extracted wires by corner
# Sign-off times the slow corner with 12% more capacitance than the nominal
# extraction and the fast corner with 12% less; resistance stays nominal.
set wire_cap_scale {slow 1.12 typ 1.0 fast 0.88}

proc corner_spef {nominal corner} {
    return [file rootname $nominal]_$corner.spef
}

proc read_corner_spefs {nominal} {
    # Each scene gets the file of its corner, the last word of its name.
    foreach scene [get_scenes] {
        set name [$scene name]
        read_spef -corner $name [corner_spef $nominal [lindex [split $name _] end]]
    }
}

# Scan twins of the flops that synthesis may use
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set clock_gate_cell sg13g2_slgcp_1
set tie_cells       {sg13g2_tielo sg13g2_tiehi}
set buffer_cells    sg13g2_buf_*
set tail_buffer     sg13g2_buf_2

# Tracks
# The platform's own tracks miss the cells' pin grid, so Metal1 to Metal5 run
# on the site width across and the Metal1 pitch along.
set track_pitch_x 0.48
set track_pitch_y 0.42
