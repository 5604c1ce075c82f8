# Failing setup ends of a checkpoint by class, for the run records
#
# Each end below a slack bound in func at the slow corner is put in one
# class, from its end and, for SRAM reads, ports and partitions, its start:
# the worst slack and the count of each class go to STAGE.classes.txt, for
# the failing ends and for those within 1 ns.

proc end_class {path} {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set start_cell [expr {[get_property $start is_port] ? "" : [$start instance]}]
    set end_cell   [expr {[get_property $end is_port] ? "" : [$end instance]}]
    set start_ref  [expr {$start_cell ne "" ? [get_property $start_cell ref_name] : ""}]
    set end_ref    [expr {$end_cell ne "" ? [get_property $end_cell ref_name] : ""}]
    set end_name   [get_full_name $end]

    if {[string match RM_IHPSG13_* $start_ref]} {
        return "macro read $start_ref"
    }
    if {[string match RM_IHPSG13_* $end_ref]} {
        set pin [get_property [get_property $end liberty_port] name]
        if {[string match A_ADDR* $pin]} {
            return "macro address $end_ref"
        } elseif {[string match A_DIN* $pin]} {
            return "macro data $end_ref"
        }
        return "macro enable $end_ref"
    }
    if {$start_cell eq ""} {
        return "port in"
    }
    if {$end_cell eq ""} {
        return "port out"
    }
    if {$start_ref in $::blocks} {
        return "partition out"
    }
    if {$end_ref in $::blocks} {
        return "partition in"
    }
    if {[string match *lgcp* $end_ref]} {
        return "clock gate enable"
    }
    foreach {pattern class} {*u_normalizer* normalizer *u_top4* {top-4 insertion} *u_lane* {lane accumulate}
                             *g_lane* {lane accumulate}} {
        if {[string match $pattern $end_name]} {
            return $class
        }
    }
    return "other [lindex [split $end_name ./] 0]"
}

proc report_end_classes {file scene bound {access w}} {
    set paths [find_timing_paths -path_delay max -scene $scene -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max $bound]
    set classes [dict create]
    foreach path $paths {
        set class [end_class $path]
        set slack [get_property $path slack]
        if {[dict exists $classes $class]} {
            lassign [dict get $classes $class] worst count
            dict set classes $class [list [expr {min($worst, $slack)}] [incr count]]
        } else {
            dict set classes $class [list $slack 1]
        }
    }
    set out [open $file $access]
    puts $out [format "ends below %.3f ns of setup in %s: %d" $bound $scene [llength $paths]]
    foreach class [lsort -real -index 1 [lmap {class entry} $classes {list $class [lindex $entry 0]}]] {
        set class [lindex $class 0]
        lassign [dict get $classes $class] worst count
        puts $out [format "%-44s worst %8.3f ns  ends %6d" $class $worst $count]
    }
    close $out
}
