# Scan flops and scan-safe clock gates

source flow/scripts/open.tcl
source flow/scripts/netlist.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# Scan twins
# Each flop is replaced by its twin under the same name and on the same nets.
# The twin's shift enable joins scan_en; its shift data input stays open until
# the chains are stitched after the first placement. The twins have more pins,
# so odb cannot swap the masters in place.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    $inst rename ${name}.replaced
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
    odb::dbInst_destroy $inst
    dict for {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped to their scan twins"

# Clock gate test enables
# Synthesis ties the test enable of the gates that it infers. Like the RTL's
# gates they take scan_en there, so they are open while the chains shift and
# follow their enables in a capture.
set rewired 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_cell} {
        continue
    }
    set enable [$inst findITerm SCE]
    lassign [source_net [$enable getNet]] root driver
    if {$root eq $scan_enable} {
        continue
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] getName] ni $tie_cells} {
        error "scan: clock gate [$inst getName] has its test enable on [$root getName], neither scan_en nor a tie"
    }
    $enable disconnect
    $enable connect $scan_enable
    incr rewired
}
puts "scan: $rewired clock gates moved from a tie to scan_en"

source flow/scripts/save.tcl
