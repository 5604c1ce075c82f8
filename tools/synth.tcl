# Synthesis of one level, driven by tools/tools.mk

set top     $::env(SYNTH_TOP)
set out     $::env(SYNTH_OUT)
set kit     $::env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count $::env(SYNTH_THREADS)

# Libraries
# The standard cells come first, since the first Liberty sets the units; the
# macros' views follow, and a hardened block's timing model last of all. The
# SRAMs' Liberty is the kit's own, whose output load limit has its right unit.
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(SYNTH_MACROS) {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
foreach view $::env(SYNTH_BLOCK_LIBS) {
    read_liberty $view
}

read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
foreach macro $::env(SYNTH_MACROS) {
    read_lef $kit/lef/$macro.lef
}

# Cells
# Every flop must have a scan twin for the swap after the floorplan, and the
# probe, hold and wide reset flops stay out as in the kit's own flow.
set_dont_use {sg13g2_dfrbp_2 sg13g2_sighold sg13g2_lgcp_1 sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers
# Registers keep their names and polarity so that the equivalence check and
# the scan stitch can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names
set_keep_hierarchy -all -across

# Clock gates
# The wrappers' gates stay, and enables of eight bits and more get a gate of
# the same cell. The registers at the SRAM pins keep their muxes, since they
# must hang on the macro's own leaf of the clock tree.
unset_dont_use sg13g2_slgcp_1
set_clock_gating -cells sg13g2_slgcp_1 -min_bits $::env(SYNTH_GATE_MIN_BITS) -except {*rdata* *read_pending*}

# Design
set options {}
foreach box $::env(SYNTH_BLACKBOX) {
    lappend options -blackbox $box
}
read_rtl -top $top {*}$options {*}$::env(SYNTH_RTL)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The tree builder balances gated registers against free ones, so no path may
# count on a gate's delay: every clock arrives at once here.
set_clock_latency 0 [all_clocks]

# The scan swap puts a mux before every flop's D pin after synthesis, which
# costs about 0.18 ns at the slow corner, so we leave that time here.
set_clock_uncertainty -setup [expr {0.25 + $::env(SYNTH_SCAN_MARGIN)}] [all_clocks]

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/hints
write_hints $out/hints

report_results
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_register_record $out/synth_registers.tsv
write_netlist -flat -paths $out/synth.v
