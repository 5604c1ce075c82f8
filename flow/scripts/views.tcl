# Abstract, timing models and supply netlist of a level, one view a session

source flow/scripts/kit.tcl
source flow/$::env(FLOW_LEVEL).tcl

set build_dir $::env(FLOW_BUILD)
set views_dir $::env(FLOW_VIEWS)
set view      $::env(FLOW_VIEW)
set input     $::env(FLOW_INPUT)

read_db $input

# Abstract
# Every layer that the level uses is blocked over its whole outline; the
# level above reaches it only at its pins and its supply straps.
if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
    exit
}

# Netlist with supply connections, for the chip's LVS
if {$view eq "pg"} {
    write_verilog -include_pwr_gnd $build_dir/$design.pg.v
    exit
}

# Timing model
# One corner a session, since with several loaded every model took the slow
# corner's clock-to-output. The driving cells stay out of the constraints,
# or each arc would carry the delay of the top's repeater.
set ::env(TIMING_VIEW) 1
read_liberty [cell_lib $view]
foreach macro $macros {
    read_liberty [sram_lib $macro $view]
}
foreach block $blocks {
    read_liberty $views_dir/${block}_$view.lib
}

# A routed level is timed on its tree and its wires as the open extractor
# reads them, so the model carries the level's own clock latency to the
# level above as sign-off sees it.
set routed [expr {[file rootname [file tail $input]] eq "final"}]
set ::clock_tree_built $routed
read_sdc constraints/$design.func.sdc

# The model must hold the scan and test arcs as well, which the functional
# mode's case analysis would take out. The partition has no test_mode.
foreach port [get_ports -quiet {scan_en test_mode}] {
    unset_case_analysis $port
}

source $platform_dir/setRC.tcl
if {$routed} {
    read_spef [corner_spef $::env(FLOW_SPEF) $view]
} else {
    estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$view -cell_name $design $build_dir/${design}_$view.lib
