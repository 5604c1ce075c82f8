# Start of every stage: settings, libraries, the design so far and its modes

source flow/scripts/kit.tcl
source flow/$::env(FLOW_LEVEL).tcl

set build_dir $::env(FLOW_BUILD)
set views_dir $::env(FLOW_VIEWS)
set stage     $::env(FLOW_STAGE)
set input     $::env(FLOW_INPUT)

# Physical views
# A database carries its LEF with it; a netlist needs them read.
if {[file extension $input] eq ".odb"} {
    read_db $input
} else {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach macro $macros {
        read_lef [sram_lef $macro]
    }
    foreach block $blocks {
        read_lef $views_dir/$block.lef
    }
}

# Timing views
set corner_libs {}
foreach corner {slow fast} {
    set libs [list [cell_lib $corner]]
    foreach macro $macros {
        lappend libs [sram_lib $macro $corner]
    }
    foreach block $blocks {
        lappend libs $views_dir/${block}_$corner.lib
    }
    foreach lib $libs {
        read_liberty $lib
    }
    dict set corner_libs $corner $libs
}

if {[file extension $input] ne ".odb"} {
    read_verilog $input
    link_design $design
}

# Modes
# Both modes are timed at both corners in every stage, so that repairs see
# the scan paths and the scan enable tree as well as the function.
# What the reader says of each file is kept for the checks of CI.
foreach mode $modes {
    with_output_to_variable sdc_messages($mode) {
        read_sdc -mode $mode constraints/$design.$mode.sdc
    }
    puts -nonewline $sdc_messages($mode)
}
foreach mode $modes {
    foreach corner {slow fast} {
        define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libs $corner]
    }
}

source $platform_dir/setRC.tcl
