# Power grid

source flow/scripts/open.tcl

# Supply nets
# The SRAMs bring VDD!, VDDARRAY! and VSS!; the array supply joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc strap {grid layer} {
    global strap_width strap_pitch strap_offset
    add_pdn_stripe -grid $grid -layer $layer -width [dict get $strap_width $layer] \
        -pitch [dict get $strap_pitch $layer] -offset [dict get $strap_offset $layer]
}

# Core grid
# Metal1 rails under the rows and upright TopMetal1 straps over them, joined
# by via stacks; the top adds TopMetal2 across, on which it is fed. Metal5
# stays free for signals outside the SRAMs.
define_pdn_grid -name core -voltage_domains CORE -pins [lindex $grid_layers end]
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
foreach layer $grid_layers {
    strap core $layer
}
add_pdn_connect -grid core -layers [list Metal1 [lindex $grid_layers 0]]
foreach lower [lrange $grid_layers 0 end-1] upper [lrange $grid_layers 1 end] {
    add_pdn_connect -grid core -layers [list $lower $upper]
}

# SRAMs
# Their supply pins run upright on Metal4 over the whole macro, so the macros
# stay unrotated and horizontal Metal5 straps cross every pin. The straps are
# close enough that the short VDD! bars at the pin edge get two each.
define_pdn_grid -name sram -macro -cells $macros -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Partitions
# A partition brings its supply pins on TopMetal1, and the top's TopMetal2
# straps land on them.
if {[llength $blocks]} {
    define_pdn_grid -name partition -macro -cells $blocks -grid_over_boundary
    add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
}

pdngen

source flow/scripts/save.tcl
