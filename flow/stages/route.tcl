# Decap and detailed route
source flow/lib/openroad.tcl
source flow/lib/eco.tcl

read_kit
open_stage 5_1_global_route
set_routing_rc

# Decap cells go in before routing, since after it their li1 can break spacing to the router's wires. The
# placer fills the largest first, so one- and two-site fill cells take what is left.
filler_placement -prefix DECAP_ [concat $decap_cells [lrange $fill_cells end-1 end]]
connect_supplies
check_placement -verbose

set route_args [list -output_drc $build/reports/5_2_route_drc.rpt -droute_end_iter $route_iterations -verbose 1]
detailed_route {*}$route_args
write_db $build/5_2_route_unrepaired.odb

# Antennas left by the router
# Their diodes need room, so the one- and two-site fill cells come out first (decap cells stay) and the
# final stage fills what is left. The padding holds for the diodes' legalisation only, since decap and fill
# cells may abut the padded cells. Decap cells beside each violating gate come out too: where several long
# nets end in one spot, their diodes found no free site among the decap cells (DPL-0036 on 15 diodes in the
# channel south of the SRAMs, where the port-1 capture registers stand).
set_placement_padding -masters $padded_cells -left 1 -right 1
set split_report [open $build/reports/5_2_route_split_pins.txt w]
set rounds 0
while {[check_antennas -report_file $build/reports/5_2_antennas.txt] && $rounds < $antenna_rounds} {
    remove_fillers
    set gates {}
    foreach name [antenna_gate_pins $build/reports/5_2_antennas.txt] {
        set iterm [[ord::get_db_block] findITerm $name]
        if {$iterm ne "NULL" && ![[[$iterm getInst] getMaster] isBlock]} {
            lappend gates [$iterm getInst]
        }
    }
    clear_spacers $gates 12.0 2
    repair_antennas $diode_cell -ratio_margin 30
    connect_supplies
    # The first detailed_route wrote its wires cut at its worker lines: a cut on a pin would stop this one.
    unroute_split_pin_nets $split_report 5_2_route
    detailed_route {*}$route_args
    incr rounds
}
close $split_report

write_stage 5_2_route
