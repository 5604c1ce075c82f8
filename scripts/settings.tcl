# Flow settings of one level, one per line, for the project's own checks

source flow/scripts/kit.tcl
source [lindex $argv 0]

# Values are read as Tcl lists, exactly as the flow's stages read them.
foreach name [lrange $argv 1 end] {
    if {[info exists $name]} {
        puts [join [concat [list $name] [set $name]] \x1f]
    }
}

foreach macro $macros {
    puts [join [list lef:$macro [sram_lef $macro]] \x1f]
}
