# Netlist of a database without its physical-only cells, and on request its placement-estimated parasitics
# DB=build/correlator/3_place.odb NETLIST=out.v [SPEF=out.spef] openroad -no_init -exit scripts/export_netlist.tcl

read_db $::env(DB)
set block [ord::get_db_block]

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST)
puts "export: [$block getName] with [llength [$block getInsts]] instances to $::env(NETLIST)"

# Estimated wires
# These parasitics come from placement alone, with the platform's wire RC on the routing layers the
# flow uses, and are only a stand-in until the level is routed and extracted.
if {[info exists ::env(SPEF)]} {
    read_liberty $::env(LIBERTY)
    foreach file [split [expr {[info exists ::env(EXTRA_LIBERTY)] ? $::env(EXTRA_LIBERTY) : ""}]] {
        read_liberty $file
    }
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(SPEF)
    puts "export: placement-estimated parasitics to $::env(SPEF)"
}
