# Final database, netlist and reports of the metal revision
#
# The spliced DEF is the layout itself and is not written again here.

set ::clock_tree_built 1
source flow/scripts/open.tcl
source flow/ncc_matcher_eco.tcl

check_placement

# Checks of the routed layout
detailed_route -check_only -output_drc $build_dir/final.drc.txt
set antennas [check_antennas -report_file $build_dir/final.antenna.txt]
puts "final: $antennas antenna violations"

write_db $build_dir/final.odb
write_verilog $build_dir/final.v

# Constraints as the tree left them in release 1.2, one file a mode
foreach mode $modes {
    write_sdc -mode $mode $build_dir/final.$mode.sdc
}

read_corner_spefs $::env(FLOW_SPEF)
set wire_model extracted
source flow/scripts/report.tcl

# Paths through the change
# Every path through the new gates ends at a D pin of the counter.
set counter_pins [get_pins -hierarchical ${eco_counter}*/D]
set report $build_dir/final.change.txt
puts "final: [llength $counter_pins] D pins of the counter"
report_checks -path_delay max -scenes func_slow -to $counter_pins -format end > $report
report_checks -path_delay min -scenes func_slow -to $counter_pins -format end >> $report
report_checks -path_delay min -scenes func_fast -to $counter_pins -format end >> $report
report_checks -path_delay max -scenes func_slow -to $counter_pins -fields {fanout capacitance slew} >> $report
report_checks -path_delay min -scenes func_fast -to $counter_pins -fields {fanout capacitance slew} >> $report

# Spare cells for the hand-off
# As every stage lists them, with the used ones marked and their nets named.
set used {}
set listing [open $build_dir/patch.spares.txt]
foreach line [split [read $listing] \n] {
    if {![string match "#*" $line] && [regexp {^(\S+)} $line -> name]} {
        dict set used $name 1
    }
}
close $listing
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lines {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match ${spare_prefix}* $name]} {
        continue
    }
    lassign [$inst getLocation] x y
    set line [format "%-36s %-18s %10.2f %10.2f %s" $name [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getPlacementStatus]]
    if {[dict exists $used $name]} {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                lappend nets [[$iterm getMTerm] getName]=[string map {\\ {}} [$net getName]]
            }
        }
        append line " used [join [lsort $nets] ,]"
    }
    lappend lines $line
}
if {[llength $lines] == 0 || [dict size $used] == 0} {
    error "final: no spare cells or none used"
}
set spares [open $build_dir/final.spares.txt w]
puts $spares "# spare cells of $design after the metal-only change: [llength $lines], [dict size $used] used;\
    instance, cell, x and y of the lower left corner in um, status, and for a used one its pins and nets"
puts $spares [join [lsort $lines] \n]
close $spares
