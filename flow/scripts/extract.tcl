# Parasitics of a routed checkpoint, by the open extractor
# Sign-off extracts with this extractor and scales the capacitance by corner.
# The router's own extraction, one for all corners, read the top's worst path
# 0.29 ns better and partition output nets 7% lighter than sign-off did, so
# the ECO, the final report and the partition's timing views read these
# files instead. Cut resistances are the technology LEF's.

source flow/scripts/kit.tcl
source flow/$::env(FLOW_LEVEL).tcl

read_lef $tech_lef
read_lef $cell_lef
foreach macro $macros {
    read_lef [sram_lef $macro]
}
foreach block $blocks {
    read_lef $::env(FLOW_VIEWS)/$block.lef
}
read_def $::env(FLOW_INPUT)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_OUTPUT)

# One file a corner, the capacitance scaled by its unit
set nominal [open $::env(FLOW_OUTPUT)]
set text [read $nominal]
close $nominal
dict for {corner scale} $wire_cap_scale {
    set scaled [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    if {$scaled eq $text && $scale != 1.0} {
        error "extract: no capacitance unit of 1 PF in $::env(FLOW_OUTPUT)"
    }
    set file [open [corner_spef $::env(FLOW_OUTPUT) $corner] w]
    puts -nonewline $file $scaled
    close $file
}
