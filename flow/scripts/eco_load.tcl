# Database of the spliced DEF, for the final stage of the metal revision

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
write_db $::env(FLOW_OUTPUT)
