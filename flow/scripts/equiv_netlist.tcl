# The layout's netlist for the equivalence check, without the scan outputs
# that the RTL ties low and the chains now drive

read_db $::env(FLOW_INPUT)

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        set net [$bterm getNet]
        odb::dbBTerm_destroy $bterm
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
}

write_verilog $::env(FLOW_OUTPUT)
