# Top timing model against the routed top, arc by arc, at one corner
#
# Both sessions time the same interface budgets, on propagated clocks and
# with the project's derates, ideal port slews and the specification's output
# load: the routed one on its tree and extracted wires, the other on the
# Liberty model alone through a wrapper, as the chip's timing will use it.
# The routed session writes the wrapper.

source flow/scripts/kit.tcl
source flow/ncc_matcher.tcl

set corner  $::env(FLOW_CORNER)
set side    $::env(FLOW_SIDE)
set out_dir $::env(FLOW_BUILD)
source constraints/grade.sdc
set period  $clk_period

if {$side eq "routed"} {
    read_db build/ncc_matcher/final.odb
    read_liberty [cell_lib $corner]
    foreach macro $macros {
        read_liberty [sram_lib $macro $corner]
    }
    read_liberty $::env(FLOW_VIEWS)/ncc_correlator_$corner.lib

    # Wrapper of the model, with the top's ports
    set widths {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[get_property $port direction] ni {input output}} continue
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
            set high [expr {[dict exists $widths $base] ? [dict get $widths $base] : 0}]
            dict set widths $base [expr {max($bit, $high)}]
            dict set directions $base [get_property $port direction]
        } else {
            dict set widths $name -1
            dict set directions $name [get_property $port direction]
        }
    }
    set wrapper [open $out_dir/wrapper.v w]
    puts $wrapper "module ncc_matcher_model ([join [dict keys $widths] {, }]);"
    dict for {name high} $widths {
        set range [expr {$high >= 0 ? "\[$high:0\] " : ""}]
        puts $wrapper "  [dict get $directions $name] $range$name;"
    }
    set connections [lmap name [dict keys $widths] {string cat ".$name" "($name)"}]
    puts $wrapper "  ncc_matcher u_model ([join $connections {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
} else {
    read_liberty $::env(FLOW_MODEL)
    read_verilog $out_dir/wrapper.v
    link_design ncc_matcher_model
}

# Interface budgets
create_clock -name clk -period $period [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_propagated_clock [all_clocks]
source constraints/ocv.sdc
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_load 0.020 [all_outputs]

set stream_in  [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set results    [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set ring_in    [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out   [get_ports {ring_out_valid ring_out_data[*]}]
foreach {ports clock budget} [list $stream_in clk 3.75 [get_ports m_axis_tready] clk 3.75 $ring_in ring_clk 20.0] {
    set_input_delay -clock $clock -max $budget $ports
    set_input_delay -clock $clock -min 0.0 $ports
}
foreach {ports clock budget} [list $results clk 3.3 [get_ports s_axis_tready] clk 3.3 $ring_out ring_clk 20.0] {
    set_output_delay -clock $clock -max $budget $ports
    set_output_delay -clock $clock -min 0.0 $ports
}

if {$side eq "routed"} {
    source $platform_dir/setRC.tcl
    read_spef build/ncc_matcher/final_$corner.spef
}

# Worst slack of each arc group, setup and hold
set arcs [list \
    stream_in_to_registers    -from $stream_in \
    tready_to_registers       -from [get_ports m_axis_tready] \
    registers_to_results      -to   $results \
    registers_to_s_axis_tready -to  [get_ports s_axis_tready] \
    ring_in_to_registers      -from $ring_in \
    registers_to_ring_out     -to   $ring_out]

set report [open $out_dir/${side}_$corner.txt w]
foreach {name direction ports} $arcs {
    foreach delay {max min} {
        set ends [find_timing_paths $direction $ports -path_delay $delay -group_path_count 1]
        if {![llength $ends]} {
            error "model_compare: no $delay path for $name"
        }
        set slack [get_property [lindex $ends 0] slack]
        puts $report [format "%s %s %.4f" $name [expr {$delay eq "max" ? "setup" : "hold"}] $slack]
    }
}
close $report
