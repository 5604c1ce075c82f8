# Metal-only change on release 1.2's routed top: ERRORS stops at 0xFFFF
#
# An increment of the error counter is at most 2, so its sum has wrapped
# exactly when bit 15 of the count is set and that of the sum is clear, and
# the sum is then 0 or 1. Every D pin of the counter takes its sum ORed with
# that wrap signal, in spare gates that 1.2 already placed. No cell is added,
# removed, moved or resized; only connections change.

set ::clock_tree_built 1
source flow/scripts/open.tcl
source flow/ncc_matcher_eco.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    global dbu
    return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($dbu)}]
}

proc pin_net {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "eco: net [$net getName] has no driver"
}

# Counter registers
set flops {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first $eco_counter $name] == 0 && [regexp {\\?\[(\d+)\\?\]} $name -> bit]} {
        dict set flops $bit $inst
    }
}
if {[dict size $flops] != $eco_bits} {
    error "eco: [dict size $flops] registers of $eco_counter found, not $eco_bits"
}
set x 0
set y 0
dict for {bit inst} $flops {
    lassign [centre $inst] fx fy
    set x [expr {$x + $fx}]
    set y [expr {$y + $fy}]
}
set counter_centre [list [expr {$x / $eco_bits}] [expr {$y / $eco_bits}]]
puts "eco: $eco_counter, $eco_bits registers centred at [format {%.1f %.1f} {*}[lmap c $counter_centre {expr {$c / double($dbu)}}]] um"

# Spare groups within reach
set groups {}
foreach inst [$block getInsts] {
    if {[regexp "^${spare_prefix}(g\\d+)_(\\w+?)(_1)?\$" [$inst getName] -> group kind]} {
        dict lappend groups $group $inst
    }
}
set reach {}
dict for {group insts} $groups {
    set x 0
    set y 0
    set kinds {}
    foreach inst $insts {
        lassign [centre $inst] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
        lappend kinds [[$inst getMaster] getName]
    }
    set here [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
    set away [distance $here $counter_centre]
    if {$away <= $eco_reach} {
        lappend reach [list $away $group $here]
    }
}
set reach [lsort -real -index 0 $reach]
puts "eco: [llength $reach] of [dict size $groups] spare groups within $eco_reach um of the counter"
foreach entry $reach {
    lassign $entry away group here
    puts [format "eco: group %-4s at %7.1f %7.1f um, %5.1f um away" $group \
        {*}[lmap c $here {expr {$c / double($dbu)}}] $away]
}

# Slots
# Each group gives four ORs of a sum bit and the wrap signal: or2, mux2 with
# the wrap on A1 and S, nor2 with the inverter after it, and xor2. The xor2
# equals the OR wherever the wrap is set, since bits 15 to 1 of the sum are 0
# then; it takes no bit 0.
proc spare {group kind} {
    global block spare_prefix
    set inst [$block findInst ${spare_prefix}${group}_${kind}_1]
    if {$inst eq "NULL"} {
        error "eco: group $group has no $kind"
    }
    return $inst
}

set slots {}
foreach entry $reach {
    set group [lindex $entry 1]
    foreach kind {or2 mux2 nor2 xor2} {
        # The group's buffer repeats the wrap to every slot that it gives.
        set gates [list [spare $group $kind] [spare $group buf]]
        if {$kind eq "nor2"} {
            lappend gates [spare $group inv]
        }
        set shut 0
        foreach gate $gates {
            foreach iterm [$gate getITerms] {
                if {"[$gate getName]/[[$iterm getMTerm] getName]" in $eco_shut_pins} {
                    set shut 1
                }
            }
        }
        if {$shut} {
            puts "eco: ${group}_$kind left out, a pin of it is shut in by wiring"
        } else {
            lappend slots [list $group $kind [centre [spare $group $kind]]]
        }
    }
}
if {[llength $slots] < $eco_bits} {
    error "eco: [llength $slots] slots within reach for $eco_bits bits"
}

# Bits to slots
# The bit with the least setup slack in release 1.2 (on its extracted wires)
# takes first the slot with the shortest wire from its sum's driver to the
# register; the high bits, at the end of the carry chain, come first.
read_corner_spefs $::env(FLOW_SPEF)
set order {}
dict for {bit flop} $flops {
    set slack [get_property [get_pins -of_objects [get_cells [$flop getName]] -filter "name == D"] slack_max]
    lappend order [list $slack $bit]
}
set taken {}
set assigned {}
foreach entry [lsort -real -index 0 $order] {
    lassign $entry slack bit
    set flop [dict get $flops $bit]
    set sum [pin_net $flop D]
    set source [centre [driver_of $sum]]
    set sink [centre $flop]
    set best {}
    set index 0
    foreach slot $slots {
        lassign $slot group kind here
        set length [expr {[distance $source $here] + [distance $here $sink]}]
        if {$index ni $taken && !($bit == 0 && $kind eq "xor2") && ($best eq "" || $length < [lindex $best 0])} {
            set best [list $length $index]
        }
        incr index
    }
    if {$best eq ""} {
        error "eco: no slot left for bit $bit"
    }
    dict set assigned $bit [lindex $best 1]
    lappend taken [lindex $best 1]
    puts [format "eco: bit %2d, %.3f ns of setup slack in 1.2" $bit $slack]
}
if {[dict size $assigned] != $eco_bits} {
    error "eco: only [dict size $assigned] bits placed in slots"
}
set used {}
foreach entry $reach {
    set group [lindex $entry 1]
    dict for {bit index} $assigned {
        if {[lindex $slots $index 0] eq $group && $group ni $used} {
            lappend used $group
        }
    }
}

# Wrap signal
# Built in the group nearest bit 15: wrap = count[15] & ~(sum[15] & count[15]),
# which is count[15] & ~sum[15].
set changed {}
set spares_used {}

proc connect {inst pin net} {
    global changed
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        # Spare tie nets are kept from repairs; they stay so once freed.
        dict set changed [$old getName] $old
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
    }
    $iterm connect $net
    dict set changed [$net getName] $net
}

proc new_net {name} {
    global block
    if {[$block findNet $name] ne "NULL"} {
        error "eco: net $name exists already"
    }
    return [odb::dbNet_create $block $name]
}

proc use {inst role} {
    global spares_used
    $inst setDoNotTouch 0
    dict set spares_used [$inst getName] $role
}

set top_flop [dict get $flops [expr {$eco_bits - 1}]]
set count_top [pin_net $top_flop Q]
set sum_top [pin_net $top_flop D]
set home {}
set nearest 1e12
foreach group $used {
    set away [distance [centre [spare $group nand2]] [centre $top_flop]]
    if {$away < $nearest} {
        set nearest $away
        set home $group
    }
}

# Where bit 15 of the sum is an xnor2 of count bit 15 and a carry term c,
# count[15] & ~sum[15] equals count[15] & ~c, which comes one gate earlier
# and spares the sum's driver the load.
set carry $sum_top
set sum_driver [driver_of $sum_top]
if {[[$sum_driver getMaster] getName] eq "sg13g2_xnor2_1"} {
    set inputs [lmap pin {A B} {pin_net $sum_driver $pin}]
    if {[lsearch -exact $inputs $count_top] >= 0} {
        set carry [lindex $inputs [expr {1 - [lsearch -exact $inputs $count_top]}]]
    }
}
puts "eco: wrap taken from [$carry getName], input of [$sum_driver getName]"

set nand [spare $home nand2]
set and [spare $home and2]
use $nand "wrap: nand of [$carry getName] and count bit 15"
use $and "wrap: and of count bit 15 and the nand"
set wrap_n [new_net ${eco_net_stem}_wrap_n]
set wrap [new_net ${eco_net_stem}_wrap]
connect $nand A $carry
connect $nand B $count_top
connect $nand Y $wrap_n
connect $and A $count_top
connect $and B $wrap_n
connect $and X $wrap

# One buffer a group repeats the wrap to its four ORs.
set local {}
foreach group $used {
    set buffer [spare $group buf]
    use $buffer "wrap repeater of $group"
    dict set local $group [new_net ${eco_net_stem}_wrap_$group]
    connect $buffer A $wrap
    connect $buffer X [dict get $local $group]
}

# ORs at the D pins
dict for {bit index} $assigned {
    lassign [lindex $slots $index] group kind
    set flop [dict get $flops $bit]
    set sum [pin_net $flop D]
    set wrap_here [dict get $local $group]
    set next [new_net ${eco_net_stem}_next_$bit]
    set gate [spare $group $kind]
    use $gate "bit $bit: $kind"
    switch $kind {
        or2 - xor2 {
            connect $gate A $sum
            connect $gate B $wrap_here
            connect $gate X $next
        }
        mux2 {
            connect $gate A0 $sum
            connect $gate A1 $wrap_here
            connect $gate S $wrap_here
            connect $gate X $next
        }
        nor2 {
            set inverter [spare $group inv]
            use $inverter "bit $bit: inverter after the nor2"
            set nor [new_net ${eco_net_stem}_nor_$bit]
            connect $gate A $sum
            connect $gate B $wrap_here
            connect $gate Y $nor
            connect $inverter A $nor
            connect $inverter Y $next
        }
    }
    connect $flop D $next
    puts [format "eco: bit %2d through %-10s %6.1f um of wire estimated" $bit ${group}_$kind \
        [expr {[distance [centre [driver_of $sum]] [centre $gate]] + [distance [centre $gate] [centre $flop]]}]]
}

# Wires of every changed net go; the route stage lays them again.
set listing [open $build_dir/patch.nets.txt w]
puts $listing "# nets of the metal-only change: name, pins"
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $listing [format "%-40s %d" $name [llength [$net getITerms]]]
}
close $listing

set listing [open $build_dir/patch.spares.txt w]
puts $listing "# spare cells of the metal-only change: instance, cell, role"
dict for {name role} $spares_used {
    set inst [$block findInst $name]
    puts $listing [format "%-28s %-18s %s" $name [[$inst getMaster] getName] $role]
}
close $listing
puts "eco: [dict size $spares_used] spare cells used in [llength $used] groups, [dict size $changed] nets changed"

write_db  $build_dir/patch.odb
write_def $build_dir/patch.def
write_verilog $build_dir/patch.v
