# Timing ECO on the final database: the route session
# Routes the edit session's database (or the retry database of a session before), repairs antennas with the
# route stage's rounds, fills, and writes 7_eco.odb, .def, .v and a SPEF for each corner.
# Nets that kept their wires are the router's initial routing: its first passes route only the nets without
# wires, and the later ones mend markers where they lie.
# The router stops on a pin (DRT-1231, "does not have access point") where a kept wire ends on it at one of
# its first pass's worker lines; each route here first routes such nets again (split_pin_nets). Should a stop
# still come, a second detailed_route in the same session would start from the stopped one's state (12,373
# markers in one try), so the session instead takes that net's wires away, writes 7_eco_retry.odb and ends
# with status 3, and the Makefile starts a new session on it.
source flow/lib/openroad.tcl
source flow/lib/eco.tcl

# The buffer that takes over a gate's long wire where diodes could not mend its antenna
set antenna_buffer_cell sky130_fd_sc_hd__buf_8

set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set eco_prefix [expr {$eco_round == 1 ? "eco" : "eco$eco_round"}]

read_kit $corners
open_stage $::env(ECO_INPUT)
set block [ord::get_db_block]
set report [open $build/reports/7_eco.txt a]

set route_args [list -output_drc $build/reports/7_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1]
proc route_or_restart {} {
    global route_args report build
    # Each session's own detailed_route writes wires cut at its worker lines, so every route looks for such
    # cuts on pins first (split_pin_nets).
    unroute_split_pin_nets $report 7_eco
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
    # The stops come on one kind of pin (RESET_B of the reset flops, three of them in one round), so every net
    # on that pin of that cell loses its wires, and the next session finds access points for all of them.
    set master [[$iterm getInst] getMaster]
    set mterm [[$iterm getMTerm] getName]
    set nets [dict create [$net getName] $net]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getMaster] ne $master} continue
        set other [[$inst findITerm $mterm] getNet]
        if {$other ne "NULL" && [$other getWire] ne "NULL"} {
            dict set nets [$other getName] $other
        }
    }
    dict for {name other} $nets {
        if {[$other getWire] ne "NULL"} {
            odb::dbWire_destroy [$other getWire]
        }
    }
    puts $report "$::block_name 7_eco: $pin had no access point; net [$net getName] and [expr {[dict size $nets] - 1}] other nets on [$master getName]/$mterm lose their wires and a new session routes"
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
# A net that the rounds leave is one whose diodes could not stand below the violating layer beside the gate
# (round E left one: met5 side area 11,661 of 7,660 at a flop's D pin). A buffer beside each such gate takes
# the long wire onto its own larger gate, and the gate keeps a short net; the router joins both. On a macro's
# pin the buffer goes outside the macro's halo, across the edge nearest the pin.
if {$antennas} {
    set gates {}
    foreach name [antenna_gate_pins $build/reports/7_eco_antennas.txt] {
        set iterm [$block findITerm $name]
        if {$iterm ne "NULL"} {
            lappend gates $iterm
        }
    }
    global_route -start_incremental
    set buffers {}
    foreach iterm $gates {
        set net [$iterm getNet]
        lassign [$iterm getAvgXY] ok x y
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lassign [beside_macro_pin [$iterm getInst] $antenna_buffer_cell $x $y] x y
        }
        set buffer [insert_repeater $antenna_buffer_cell ${eco_prefix}_antenna_buffer_[llength $buffers] $net [list $iterm] $x $y]
        lappend buffers $buffer
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts $report "$block_name 7_eco: antenna left at [$iterm getName]; buffer [$buffer getName] takes net [$net getName]"
    }
    # Room beside each gate, as the edit session makes it
    clear_spacers [concat [lmap iterm $gates {expr {[[[$iterm getInst] getMaster] isBlock] ? [continue] : [$iterm getInst]}}] $buffers] 12.0 2
    legalise_only $buffers
    connect_supplies
    global_route -end_incremental
    route_or_restart
    set antennas [check_antennas -report_file $build/reports/7_eco_antennas.txt]
}
# Notches on met5 (met5_notch_nets): each net with one loses its wires and is routed again, up to
# met5_notch_rounds times. A notch that is left is reported here, and sign-off's deck judges it.
set met5_spacing 1.6
set met5_notch_rounds 2
set notch_round 0
while {[dict size [set notches [met5_notch_nets $met5_spacing]]] && $notch_round < $met5_notch_rounds} {
    incr notch_round
    global_route -start_incremental
    dict for {name where} $notches {
        puts $report "$block_name 7_eco: met5 notch on $name at [join $where {, }] um; routed again (pass $notch_round)"
        set net [$block findNet $name]
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    route_or_restart
    set antennas [check_antennas -report_file $build/reports/7_eco_antennas.txt]
}
set notches [met5_notch_nets $met5_spacing]
dict for {name where} $notches {
    puts $report "$block_name 7_eco: met5 notch left on $name at [join $where {, }] um"
}
puts $report "$block_name 7_eco: [dict size $notches] met5 notches left after $notch_round passes"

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
if {[budget_partition_outputs] ne ""} {
    set after [slack_line]
    puts "eco: after, partition outputs at their budgets,$after"
    puts $report "$block_name 7_eco: after, partition outputs at their budgets,$after"
}
close $report
