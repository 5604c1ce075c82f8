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

# Partition clock pins
# The tree builder balances a partition's clock pin against the longest
# clock path of the partition's model, which its SRAM pin registers set,
# so the partition's registers as a whole come early against the top's.
# Each partition clock pin gets partition_clock_lag, a chain of buffers
# right at the pin, which flat timing measured against that gap.
estimate_parasitics -placement
set block_cells [expr {[llength $blocks] && [llength $partition_clock_lag] ?
    [get_cells -quiet -filter "ref_name == [lindex $blocks 0]"] : {}}]
foreach block_cell $block_cells {
    set pin [get_pins [get_full_name $block_cell]/clk]
    set before [get_property $pin arrival_max_rise]
    set label [string map {. _ [ _ ] {} \\ {}} [get_full_name $block_cell]]
    set count 0
    foreach cell $partition_clock_lag {
        set lag [insert_buffer -buffer_cell $cell -load_pins $pin \
            -buffer_name ${label}_clock_lag[incr count] -net_name ${label}_clock_lag$count]
        set_dont_touch $lag
    }
    estimate_parasitics -placement
    puts [format "clock: %s clock pin %.3f ns later behind %d buffers" [get_full_name $block_cell] \
        [expr {[get_property $pin arrival_max_rise] - $before}] $count]
}

# Constraints behind the tree
# Port budgets count from the tree's mean arrival, so the modes are read
# again now that the clocks are propagated.
set ::clock_tree_built 1
foreach mode $modes {
    read_sdc -mode $mode constraints/$design.$mode.sdc
}

# SRAM clock lead
# A read takes 6.8 ns of the period from the SRAM's clock at the slow corner,
# so each SRAM whose worst read on the tree has less than sram_read_margin
# of slack is clocked earlier by the difference, as far as its own inputs,
# which lose what the read gains, keep sram_input_margin. The SRAM leaves
# its leaf for a buffer of its own on a tree net nearer the root: the first
# net, going up from the leaf, whose arrival with that buffer comes at or
# before the aim. Its registers stay where the tree put them, so the skew
# among registers does not change.
estimate_parasitics -placement
proc late_arrival {pin} {
    get_property [get_pins $pin] arrival_max_rise
}
proc sram_slack {args} {
    set paths [find_timing_paths -path_delay max -scene func_slow {*}$args]
    if {![llength $paths]} {
        return ""
    }
    get_property [lindex $paths 0] slack
}
proc tree_driver {iterm_net} {
    # The buffer that drives a clock net, or "" at a port or a clock gate.
    foreach iterm [$iterm_net getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getIoType] eq "OUTPUT"} {
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                return $inst
            }
            return ""
        }
    }
    return ""
}
set block [ord::get_db_block]
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
    set name [get_full_name $cell]
    set read [sram_slack -through [get_pins $name/A_DOUT*]]
    set input [sram_slack -to $cell]
    if {$read eq "" || $input eq ""} {
        puts "clock: $name has no timed read or input, so it keeps its leaf"
        continue
    }
    set need [expr {min($sram_read_margin - $read, $input - $sram_input_margin)}]
    if {$need <= 0.0} {
        puts [format "clock: %s keeps its leaf: read slack %.3f ns, input slack %.3f ns" $name $read $input]
        continue
    }
    set sram [$block findInst $name]
    set clock_iterm [$sram findITerm A_CLK]
    set before [late_arrival $name/A_CLK]
    set aim [expr {$before - $need}]
    # Up the tree from the leaf buffer, one buffer at a time
    set leaf [tree_driver [$clock_iterm getNet]]
    set tap ""
    set driver $leaf
    while {$driver ne ""} {
        set input_net [[$driver findITerm A] getNet]
        set upper [tree_driver $input_net]
        set tap $input_net
        set tap_arrival [expr {$upper ne "" ? [late_arrival [$upper getName]/X] : 0.0}]
        if {$tap_arrival + $sram_buffer_delay <= $aim || $upper eq ""} {
            break
        }
        set driver $upper
    }
    if {$tap eq ""} {
        puts "clock: $name has no tree net above its leaf"
        continue
    }
    # The new buffer stands halfway between the tap's driver and the SRAM's
    # clock pin, so that neither the tap nor the new branch carries the
    # whole way.
    set pin [$clock_iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    if {$upper ne ""} {
        lassign [$upper getLocation] up_x up_y
        set location [list [expr {($pin_x + $up_x / double([$block getDbUnitsPerMicron])) / 2}] \
                           [expr {($pin_y + $up_y / double([$block getDbUnitsPerMicron])) / 2}]]
    } else {
        set location [list $pin_x $pin_y]
    }
    $clock_iterm disconnect
    $clock_iterm connect $tap
    set label [string map {. _ [ _ ] {} \\ {}} $name]
    set early [insert_buffer -buffer_cell $sram_early_buffer -load_pins [get_pins $name/A_CLK] \
        -location $location -buffer_name ${label}_clock_early -net_name ${label}_clock_early]
    set_dont_touch $early
    estimate_parasitics -placement
    puts [format "clock: %s on %s, read slack %.3f ns and input slack %.3f ns before, clock %.3f ns earlier, read %.3f and input %.3f after" \
        $name [$tap getName] $read $input [expr {$before - [late_arrival $name/A_CLK]}] \
        [sram_slack -through [get_pins $name/A_DOUT*]] [sram_slack -to $cell]]
}

# Repair at both corners
# SRAM inputs want 0.8 to 1.1 ns of hold at the slow corner and 0.4 ns at
# the fast one, and every scene is repaired at once, so hold keeps a margin
# for the wires to come.
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement

source flow/scripts/report.tcl
source flow/scripts/save.tcl
