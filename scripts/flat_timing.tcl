# Flat timing of the top with its partitions, one corner a session

source flow/scripts/kit.tcl
source flow/ncc_matcher.tcl

set corner       $::env(FLAT_CORNER)
set spef_dir     $::env(FLAT_SPEF)
set report_file  $::env(FLAT_REPORT)
set max_latency  $::env(FLAT_MAX_INSERTION_NS)
set max_skew     $::env(FLAT_MAX_SKEW_NS)
set partition    [lindex $blocks 0]
set netlists     [list $::env(FLAT_PARTITION_NETLIST) $::env(FLAT_TOP_NETLIST)]

set report [open $report_file w]
set failed 0

proc verdict {item pass text} {
    global report failed
    set line [format "%-4s %-28s %s" [expr {$pass ? "PASS" : "FAIL"}] $item $text]
    puts $line
    puts $report $line
    flush $report
    if {!$pass} {
        incr failed
    }
}

proc finish {} {
    global report failed
    set line "flat-timing [set ::corner]: [expr {$failed ? "FAIL ($failed failed)" : "PASS"}]"
    puts $line
    puts $report $line
    close $report
    exit [expr {$failed ? 1 : 0}]
}

# Parasitics of a level at this corner: exactly one file
proc spef_of {level} {
    global spef_dir corner
    set found [glob -nocomplain -types f $spef_dir/$level/parasitics/${corner}_*.spef]
    if {[llength $found] != 1} {
        verdict spef/$level 0 "[llength $found] files match $spef_dir/$level/parasitics/${corner}_*.spef"
        finish
    }
    return [lindex $found 0]
}
set top_spef       [spef_of $design]
set partition_spef [spef_of $partition]

# Libraries of the corner
# The design links from Liberty alone, so a cell that no library holds
# stops the link rather than becoming an empty box.
set libraries [list [cell_lib $corner]]
foreach macro $macros {
    lappend libraries [sram_lib $macro $corner]
}
foreach library $libraries {
    read_liberty $library
}

foreach netlist $netlists {
    read_verilog $netlist
}
if {![link_design -no_black_boxes $design]} {
    verdict link 0 "a cell of [join $netlists {, }] is in no library"
    finish
}

set instances [lsort [lmap cell [get_cells -filter "ref_name == $partition"] {get_full_name $cell}]]
if {![llength $instances]} {
    verdict link 0 "$design holds no copy of $partition"
    finish
}
verdict link 1 "$design with [llength $instances] copies of $partition ([join $instances { }])"

# Modes
set ::clock_tree_built 1
foreach mode $modes {
    read_sdc -mode $mode constraints/$design.$mode.sdc
}
foreach mode $modes {
    define_scene ${mode}_$corner -mode $mode -liberty $libraries
}
foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}

# Parasitics
# Read after the constraints, whose loads would otherwise be timed wrongly.
read_spef $top_spef
foreach instance $instances {
    read_spef -path $instance $partition_spef
}
puts $report "parasitics: $top_spef, $partition_spef at [join $instances {, }]"

# Unannotated nets
# Every driver with loads must have parasitics; one without means a SPEF of
# another layout. Unused SRAM outputs drive nothing and need none.
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)\nFound} $annotation -> count listed]} {
    verdict annotation 0 "the report of parasitic annotation was not understood"
} else {
    set loaded {}
    foreach name [split [string trim $listed] \n] {
        set pin [get_pins -quiet [string trim $name]]
        set net [get_nets -quiet -of_objects $pin]
        if {$pin eq "" || ($net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} {
            lappend loaded [string trim $name]
        }
    }
    verdict annotation [expr {[llength $loaded] == 0}] \
        [string trim "[llength $loaded] drivers with loads and [expr {$count - [llength $loaded]}] without have no parasitics [lrange $loaded 0 2]"]
}

# Setup and hold
foreach mode $modes {
    set scene ${mode}_$corner
    foreach {check side} {setup max hold min} {
        set slack [worst_slack -$side -scene $scene]
        set negative [total_negative_slack -$side -scene $scene]
        if {![string is double -strict $slack]} {
            verdict $check/$scene 0 "no slack was found"
            continue
        }
        verdict $check/$scene [expr {$slack >= 0}] [format "worst %.3f ns, total negative %.3f ns" $slack $negative]
        if {$slack < 0} {
            with_output_to_variable paths {
                report_checks -path_delay $side -scenes $scene -group_path_count 5 -format end
            }
            puts $report $paths
        }
    }
}

# Clock insertion and skew
# Arrivals of the rising edge of clk at every register and SRAM clock pin,
# partitions' registers included. Insertion is the late arrival; skew is the
# spread of the arrivals midway between early and late over the registers,
# since the SRAMs are clocked ahead of their registers on purpose.
set scene func_$corner
set registers {}
set srams {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
    set master [get_property [$pin instance] ref_name]
    with_output_to_variable text {
        report_arrival -scene $scene -digits 4 $pin
    }
    if {![regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late] || ![string is double -strict $early]
            || ![string is double -strict $late]} {
        verdict insertion/$scene 0 "no arrival of clk at [get_full_name $pin]"
        finish
    }
    set entry [list [get_full_name $pin] $late [expr {($early + $late) / 2}]]
    if {[string match RM_IHPSG13_* $master]} {
        lappend srams $entry
    } else {
        lappend registers $entry
    }
}
if {![llength $registers] || ![llength $srams]} {
    verdict insertion/$scene 0 "[llength $registers] registers and [llength $srams] SRAMs on clk"
    finish
}

set latest [lindex [lsort -real -decreasing -index 1 [concat $registers $srams]] 0]
verdict insertion/$scene [expr {[lindex $latest 1] <= $max_latency}] \
    [format "%.3f ns at most %.1f, at %s; %d registers, %d SRAMs" [lindex $latest 1] $max_latency [lindex $latest 0] \
         [llength $registers] [llength $srams]]

set by_mean [lsort -real -index 2 $registers]
set earliest [lindex $by_mean 0]
set last [lindex $by_mean end]
set skew [expr {[lindex $last 2] - [lindex $earliest 2]}]
verdict skew/$scene [expr {$skew <= $max_skew}] \
    [format "%.3f ns at most %.1f, from %.3f at %s to %.3f at %s" $skew $max_skew \
         [lindex $earliest 2] [lindex $earliest 0] [lindex $last 2] [lindex $last 0]]

# Clock paths of the earliest and the latest register
# The hold check into each register shows its whole late clock path, buffer
# by buffer, which is where a change of skew is read.
foreach entry [list $earliest $last] {
    set register [[get_pins [lindex $entry 0]] instance]
    with_output_to_variable path {
        report_checks -path_delay min -scenes $scene -to $register -format full_clock_expanded -digits 3
    }
    puts $report "clock path to [get_full_name $register]"
    puts $report $path
}

# Arrivals by part of the hierarchy, for the record
foreach part [concat $instances top] {
    set pattern [expr {$part eq "top" ? "*" : "$part/*"}]
    set arrivals {}
    foreach entry [concat $registers $srams] {
        set name [lindex $entry 0]
        if {$part eq "top" && [lsearch -exact $instances [lindex [split $name /] 0]] >= 0} {
            continue
        }
        if {[string match $pattern $name]} {
            lappend arrivals [lindex $entry 2]
        }
    }
    if {[llength $arrivals]} {
        puts $report [format "arrivals %-8s %5d pins, %.3f to %.3f ns" $part [llength $arrivals] \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
}
set sram_arrivals [lmap entry $srams {lindex $entry 2}]
puts $report [format "arrivals SRAMs    %5d pins, %.3f to %.3f ns" [llength $srams] \
    [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals]]

# SRAM reads, for the integration notes
# Clock to output is the latest read data arrival less the late clock
# arrival at the macro; slack is that of the worst path from its data pins.
proc late_arrival {pin} {
    global scene
    with_output_to_variable text {
        report_arrival -scene $scene -digits 4 $pin
    }
    set late {}
    foreach {-> value} [regexp -all -inline {\(clk \^\) [rf] \S+:(\S+)} $text] {
        if {[string is double -strict $value]} {
            lappend late $value
        }
    }
    if {![llength $late]} {
        return ""
    }
    return [tcl::mathfunc::max {*}$late]
}

# Lead: the mean arrival of the registers in the SRAM's wrapper less the
# SRAM's own, both midway between early and late. Input slack: the worst
# path into the SRAM's address, data and enable pins, at this corner for
# setup and hold.
set mean_arrival [dict create]
foreach entry [concat $registers $srams] {
    dict set mean_arrival [lindex $entry 0] [lindex $entry 2]
}
proc worst_path_slack {side args} {
    global scene
    set paths [find_timing_paths -path_delay $side -scene $scene {*}$args]
    if {![llength $paths]} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

foreach cell [lsort [lmap cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {get_full_name $cell}]] {
    set wrapper [string range $cell 0 [string last . $cell]]
    set own {}
    dict for {pin arrival} $mean_arrival {
        if {[string first $wrapper $pin] == 0 && ![string match $cell/* $pin]} {
            lappend own $arrival
        }
    }
    set sram_mean [dict get $mean_arrival $cell/A_CLK]
    set input_setup [worst_path_slack max -to [get_cells $cell]]
    set input_hold [worst_path_slack min -to [get_cells $cell]]
    if {![llength $own] || $input_setup eq "" || $input_hold eq ""} {
        verdict sram/$cell 0 "[llength $own] registers in its wrapper, input setup '$input_setup', hold '$input_hold'"
        continue
    }
    set lead [expr {[::tcl::mathop::+ {*}$own] / [llength $own] - $sram_mean}]
    puts $report [format "sram %-40s lead %.3f ns over %d registers (%.3f to %.3f), input setup %.3f ns, input hold %.3f ns" \
        $cell $lead [llength $own] [tcl::mathfunc::min {*}$own] [tcl::mathfunc::max {*}$own] $input_setup $input_hold]
}

foreach cell [lsort [lmap cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {get_full_name $cell}]] {
    set clock [late_arrival [get_pins $cell/A_CLK]]
    set outputs {}
    foreach pin [get_pins $cell/A_DOUT*] {
        set arrival [late_arrival $pin]
        if {$arrival ne ""} {
            lappend outputs $arrival
        }
    }
    set paths [find_timing_paths -path_delay max -scene $scene -through [get_pins $cell/A_DOUT*]]
    if {$clock eq "" || ![llength $outputs] || ![llength $paths]} {
        verdict sram/$cell 0 "no timed read of [get_property [get_cells $cell] ref_name]"
        continue
    }
    puts $report [format "sram %-40s %-32s clock to output %.3f ns, read slack %.3f ns" $cell         [get_property [get_cells $cell] ref_name] [expr {[tcl::mathfunc::max {*}$outputs] - $clock}]         [get_property [lindex $paths 0] slack]]
}

finish
