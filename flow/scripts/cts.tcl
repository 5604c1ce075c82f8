# Clock tree, then setup and hold repair on the propagated clocks

source flow/scripts/open.tcl

proc label_of {name} {
    string map {. _ [ _ ] {} \\ {}} [string trimright $name .]
}

# SRAM leaves
# Each SRAM and the registers at its pins hang on one leaf buffer. The SRAM
# sits right on it, and its registers behind a second buffer under which the
# tree fans them out, so the SRAM is clocked a little before them. The read
# path then shares its clock up to the leaf and keeps its 1.1 ns of slow
# slack clear of skew and derate, and the SRAM's long input hold gets easier.
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
    set name [get_full_name $cell]
    set wrapper [string range $name 0 [string last . $name]]
    set registers [get_cells ${wrapper}* -filter "is_sequential == true"]
    set label [label_of $wrapper]

    set leaf [insert_buffer -buffer_cell $sram_leaf_buffer \
        -load_pins [concat [get_pins $name/A_CLK] [get_pins -of_objects $registers -filter "is_clock == true"]] \
        -buffer_name ${label}_clock_leaf -net_name ${label}_clock_leaf]
    set fanout [insert_buffer -buffer_cell $sram_leaf_buffer \
        -load_pins [get_pins -of_objects $registers -filter "is_clock == true"] \
        -buffer_name ${label}_clock_registers -net_name ${label}_clock_registers]
    set_dont_touch [list $leaf $fanout]
    puts "clock: [get_full_name $leaf] leads $name and, behind [get_full_name $fanout], its [llength $registers] registers"
}

# Tree
# The cells' fanout limit of 8 holds on clock nets as well, so clusters
# stay within it at every level.
clock_tree_synthesis -buf_list $clock_buffers -sink_clustering_size $clock_fanout \
    -max_skew $clock_max_skew -apply_ndr none
report_cts -out_file $build_dir/cts.tree.txt

# Small clocks
# The tree builder can leave a clock of a few registers on its port net;
# such a clock gets one buffer of its own.
foreach clock [all_clocks] {
    set net [get_nets -of_objects [get_ports [get_full_name $clock]]]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] && [llength [get_cells -of_objects $loads -filter "is_buffer == true"]] == 0} {
        insert_buffer -buffer_cell [lindex $clock_buffers 1] -net $net \
            -buffer_name [get_full_name $clock]_root -net_name [get_full_name $clock]_root
        puts "clock: [get_full_name $clock] had no tree, so it gets a root buffer"
    }
}

# Constraints behind the tree
# Port budgets count from the tree's mean arrival, so the modes are read
# again now that the clocks are propagated.
set ::clock_tree_built 1
foreach mode $modes {
    read_sdc -mode $mode constraints/$design.$mode.sdc
}

# Repair at both corners
# SRAM inputs want 0.8 to 1.1 ns of hold at the slow corner and 0.4 ns at
# the fast one, and every scene is repaired at once, so hold keeps a margin
# for the wires to come.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement

source flow/scripts/report.tcl
source flow/scripts/save.tcl
