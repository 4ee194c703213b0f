# Timing ECO on the final database: the route session
# Routes the edit session's database (or the retry database of a session before), repairs antennas with the
# route stage's rounds, fills, and writes 7_eco.odb, .def, .v and a SPEF for each corner.
# Nets that kept their wires are the router's initial routing: its first passes route only the nets without
# wires, and the later ones mend markers where they lie.
# The router can stop on a pin of an untouched net that old wires leave without an access point (DRT-1231).
# A second detailed_route in the same session starts from the stopped one's state (12,373 markers in one
# try), so the session instead takes that net's wires away, writes 7_eco_retry.odb and ends with status 3,
# and the Makefile starts a new session on it.
source flow/lib/openroad.tcl
source flow/lib/eco.tcl

read_kit $corners
open_stage $::env(ECO_INPUT)
set block [ord::get_db_block]
set report [open $build/reports/7_eco.txt a]

set route_args [list -output_drc $build/reports/7_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1]
proc route_or_restart {} {
    global route_args report build
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set log [utl::teeStringEnd]
    if {!$failed} return
    if {![regexp {Pin (\S+) does not have access point} $log -> pin]} {
        error "eco: detailed_route: $message"
    }
    set iterm [[ord::get_db_block] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: detailed_route stopped at $pin, which is on no net"
    }
    set net [$iterm getNet]
    if {[$net getWire] eq "NULL"} {
        error "eco: detailed_route stopped at $pin, whose net [$net getName] has no wires to take away"
    }
    odb::dbWire_destroy [$net getWire]
    puts $report "$::block_name 7_eco: $pin had no access point; net [$net getName] loses its wires and a new session routes"
    close $report
    write_db $build/7_eco_retry.odb
    exit 3
}

route_or_restart
set_placement_padding -masters $padded_cells -left 1 -right 1
set rounds 0
while {[check_antennas -report_file $build/reports/7_eco_antennas.txt] && $rounds < $antenna_rounds} {
    repair_antennas $diode_cell -ratio_margin 30
    connect_supplies
    route_or_restart
    incr rounds
}
set antennas [check_antennas -report_file $build/reports/7_eco_antennas.txt]
# The padding held for the diodes' legalisation only: fill cells have no npc and may abut the padded cells,
# as in the final stage, where check_placement would otherwise count each such pair.
set_placement_padding -masters $padded_cells -left 0 -right 0
filler_placement -prefix FILL_ $fill_cells
connect_supplies
check_placement -verbose
check_supplies placed
write_db $build/7_eco.odb
write_def $build/7_eco.def
write_verilog $build/7_eco.v

# Parasitics and timing after the round
extract 7_eco $corners
time_on 7_eco
set after [slack_line]
set markers [router_markers $build/reports/7_eco_drc.rpt]
puts "eco: after$after"
puts $report "$block_name 7_eco: after$after, router markers $markers, antenna violations $antennas"
close $report
