# Timing ECO on the final database: the edit session
# The final block is timed on its extracted parasitics at every corner. Where setup or hold misses remain, a
# slack lies inside the ECO's margins, a net breaks a slew, capacitance or antenna rule, or a clock net of the
# tree spans too far, one round repairs them: the decap and fill cells around each new or resized cell, and
# around each gate of an antenna net, make room, every other cell stays where it is, and the nets whose pins
# changed or moved lose their wires and get new global routes. The result, 7_eco_edit.odb, is routed by
# flow/stages/eco_route.tcl in sessions of its own. A block that needs none of this passes through unchanged
# as 7_eco.odb with its SPEFs.
# The Makefile runs up to ECO_ROUNDS rounds: the first on the final database, each later one on 7_eco.odb
# of the round before, which it replaces. A later round that finds nothing to repair changes nothing.
source flow/lib/openroad.tcl
source flow/lib/eco.tcl

# The ECO's own margins: small, since the slacks are on extracted parasitics already.
# Setup takes more: a round whose estimate stood at +0.052 ns came out at +0.025 ns once extracted.
set eco_setup_margin 0.15
set eco_hold_margin 0.05
# Room cleared around each new or resized cell, in um across and in rows up and down
set eco_clearance 12.0
set eco_rows 2
# A net of the tree builder's whose pins span more than this (half perimeter, um) is split in two. The first
# routed top had one of 1,767 um, whose far leaves took a slow edge into their buffers: 161 ps at the
# registers behind them, over the 150 ps clock slew limit.
set clock_net_span_limit 1200.0
# A leaf net of the tree whose loads read a slew over this at the typical corner (ns), where sign-off's clock
# slew limit of 150 ps applies, is split the same way. In clean-signoff-21 a leaf of 16 loads over 220 um, its
# clkbuf_16 driving 0.14 pF, read 158 ps at every load. Only leaves are split: a rule for every clock net over
# 135 ps split nets inside the taps' trees and did not converge.
set clock_leaf_slew_limit 0.140
set typical_corner tt_025C_1v80
# A net inside a tap's tree (one that drives further nets of the tree) whose loads read a slew over this at the
# slow corner (ns) gets a copy of its driver beside it, which takes the half of its loads farther from it. In
# clean-signoff-27 a level-3 net of the SRAM station's tap drove 15 leaf buffers over 2 mm of routed wire, 0.81
# ns at its loads, and the four leaves at its far end came 0.4 ns after the rest, which broke core_clk port
# skew by 6 ps. The copy stands beside the driver, so that the net above gains a pin and no wire.
set clock_inner_slew_limit 0.600
# A register clock pin further than this (um, x plus y) from its leaf buffer moves to a nearer leaf.
set clock_sink_limit 200.0
# Inputs held constant by case analysis in every mode, which get repeaters of their own
set constant_ports {scan_mode}
set repeater_cell sky130_fd_sc_hd__buf_8
set repeater_group_um 400.0
# The SDC's slew limit, and the margin under it that the ECO's own repair of violating nets works to
set max_slew 1.5
set eco_slew_margin 0.15
# The SRAM view's max_capacitance on dout0 and dout1 (pF). An SRAM output gets a repeater at its pin when a
# load stands further than the reach (um, x plus y) from the pin or the net's load passes the fraction of the
# limit. Round F repaired outputs over 90% of the limit on the final database's parasitics: one that read
# 22.7 fF (load 128 um away) was routed again in the round and read 30.3 fF, and a repeater that
# legalisation took 94 um from its pin left 31.3 fF. A buf_4 at the pin fits gaps that a buf_8 doesn't.
set sram_output_cap_limit 0.02756
set sram_reach 40.0
set sram_cap_fraction 0.5
set sram_repeater_cell sky130_fd_sc_hd__buf_4

# The round, the database it starts from, and the prefix of the cells it adds (the first round's are eco_*)
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set eco_source [expr {$eco_round == 1 ? "6_final" : "7_eco"}]
set eco_prefix [expr {$eco_round == 1 ? "eco" : "eco$eco_round"}]

# Every corner: the typical one has hold misses of its own.
read_kit $corners
open_stage $eco_source
set block [ord::get_db_block]

time_on $eco_source
set before [slack_line]
puts "eco: round $eco_round, before$before"
set report [open $build/reports/7_eco.txt [expr {$eco_round == 1 ? "w" : "a"}]]
puts $report "$block_name 7_eco: round $eco_round on $eco_source"
puts $report "$block_name 7_eco: before$before"
# From here on the partitions' outputs are timed at their budgets, and the slack lines below count them so.
if {[budget_partition_outputs] ne ""} {
    set before [slack_line]
    puts "eco: before, partition outputs at their budgets,$before"
    puts $report "$block_name 7_eco: before, partition outputs at their budgets,$before"
}

# Hold of the core_clk inputs against the mean of every register of the block
# The SDC counts each input's delay from the register nearest the mean clock arrival at the registers. In
# this session the partitions are timing views, so that mean is the top's own registers'; flat-timing counts
# from the mean of every register of both levels, nine in ten of them inside the partitions, which arrive
# earlier. In run clean-signoff-11 flat-timing read -0.002 ns of hold at ff from rwd_req_addr[8] where this
# level read +0.045 ns. The SDC's minimum input delays on core_clk are set again here, earlier by the
# difference of the two means at the fast corner, where hold binds, so that hold repair below works to both
# counts. The maximum delays stay as the SDC gives them, the stricter count for setup. reg_clk clocks no
# register inside the partitions, so its ports keep theirs.
set hold_corner ff_n40C_1v95
proc block_mean_offset {clock corner} {
    lassign [::clock_arrival::measure $clock] name pins means
    set top_count [dict size $pins]
    set top_mean [mean_clock_arrival $clock $corner]
    # The partition's register count at this corner, from its final stage's clock report
    set file $::build_root/$::partition/reports/6_final_clock.txt
    if {![file exists $file]} {
        error "eco: $file is missing"
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp "$::partition $clock $corner: (\\d+) registers" $text -> inside_count] || !$inside_count} {
        error "eco: $file gives no register count of $clock at $corner"
    }
    # Its registers' mean arrival from its clock pin, from its budget file
    set channel [open [dict get $::partition_budgets $corner]]
    set budget [join [lsearch -all -inline -not [split [read $channel] \n] "#*"] " "]
    close $channel
    set inside [dict get $budget mean_arrival]
    set sum [expr {$top_count * $top_mean}]
    set count $top_count
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::partition} continue
        set pin [sta::find_pin [$inst getName]/[dict get $budget clock_pin]]
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict exists $arrivals $clock $corner]} {
            error "eco: no $clock arrival at [$inst getName] at $corner"
        }
        set sum [expr {$sum + $inside_count * (1e9 * [dict get $arrivals $clock $corner] + $inside)}]
        incr count $inside_count
    }
    if {$count == $top_count} {
        error "eco: no instance of $::partition"
    }
    return [list $top_mean [expr {$sum / $count}] $top_count $count]
}
lassign [block_mean_offset core_clk $hold_corner] top_mean block_mean top_count block_count
set hold_offset [expr {max(0.0, $top_mean - $block_mean)}]
set reset_lines 0
set file [open constraints/${block_name}_func.sdc]
foreach line [split [read $file] \n] {
    if {![regexp {^\s*set_input_delay\s+-min\s+(\S+)\s+\{\*\}\$core\s+(.+?)\s*$} $line -> value ports]} continue
    uplevel #0 [format {set_input_delay -min %.4f {*}$core %s} [expr {$value - $hold_offset}] $ports]
    incr reset_lines
}
close $file
if {!$reset_lines} {
    error "eco: constraints/${block_name}_func.sdc has no minimum input delay on core_clk"
}
set line [format "%s 7_eco: core_clk at %s: mean %.3f ns at the top's %d registers, %.3f ns at the block's %d; %d minimum input delays %.3f ns earlier" \
    $block_name $hold_corner $top_mean $top_count $block_mean $block_count $reset_lines $hold_offset]
puts $line
puts $report $line
set before [slack_line]
puts $report "$block_name 7_eco: before, core_clk inputs' hold against the block's mean,$before"

set antennas_before [check_antennas -report_file $build/reports/7_eco_antennas_before.txt]
set antenna_insts {}
foreach name [antenna_gates $build/reports/7_eco_antennas_before.txt] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: antenna report names $name, which is not in the block"
    }
    lappend antenna_insts $inst
}
puts $report "$block_name 7_eco: before, $antennas_before antenna nets with [llength $antenna_insts] gates"
set timing_met [expr {[worst max] >= $eco_setup_margin && [worst min] >= $eco_hold_margin}]
# Slew and capacitance over the limits: antenna diodes added after repair load long nets.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts $report "$block_name 7_eco: before, $electrical slew and capacitance violations"

# The tree that a leaf net of the tree builder belongs to, or "" for any other net. A leaf is a net of the
# builder's (clknet_*) that drives no further net of the tree: registers, and the builder's dummy loads. The
# builder names most leaves clknet_leaf_N_TREE, but a net of its top levels, clknet_N_N__leaf_TREE, can be one
# too, and most of those drive leaf buffers instead; an earlier round's split adds _split or _splitN. Judging
# leaves by the first name alone left one of run clean-signoff-23 unread, with a spare flop 510 um from its
# clkbuf_16, whose 151.6 ps at tt broke sign-off's clock slew limit.
proc clock_leaf_tree {net} {
    if {![regexp {^clknet_(?:leaf_\d+|\d+(?:_\d+)*__leaf)_(.+?)(?:_split\d*)?$} [$net getName] -> tree]} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        foreach other [[$iterm getInst] getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "CLOCK"} {
                return ""
            }
        }
    }
    return $tree
}

# Clock nets of the tree builder that span too far, and leaves that are too slow, with their loads split in
# two groups by x (two-means); and nets inside a tap's tree that are too slow, split in both axes
proc leaf_slew {loads} {
    set scene [sta::find_scene $::typical_corner]
    set worst 0.0
    foreach load $loads {
        set pin [get_pins -quiet [[lindex $load 0] getName]]
        if {![llength $pin]} continue
        foreach vertex [$pin vertices] {
            set slew [sta::Vertex_slew_scenes_string $vertex rise [list $scene] max 0 4]
            if {[string is double -strict $slew]} {
                set worst [expr {max($worst, $slew)}]
            }
        }
    }
    return $worst
}
proc inner_slew {loads} {
    set scene [sta::find_scene $::slow_corner]
    set worst 0.0
    foreach load $loads {
        set pin [get_pins -quiet [[lindex $load 0] getName]]
        if {![llength $pin]} continue
        foreach vertex [$pin vertices] {
            foreach edge {rise fall} {
                set slew [sta::Vertex_slew_scenes_string $vertex $edge [list $scene] max 0 4]
                if {[string is double -strict $slew]} {
                    set worst [expr {max($worst, $slew)}]
                }
            }
        }
    }
    return $worst
}
proc long_clock_nets {limit slew_limit inner_limit} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} continue
        set driver ""
        set loads {}
        set box {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] ok x y
            if {!$ok} continue
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                lappend loads [list $iterm $x $y]
            }
            if {$box eq ""} {
                set box [list $x $y $x $y]
            }
            lassign $box x0 y0 x1 y1
            set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
        }
        if {$driver eq "" || [llength $loads] < 2} continue
        lassign $box x0 y0 x1 y1
        set span [ord::dbu_to_microns [expr {$x1 - $x0 + $y1 - $y0}]]
        if {$span > $limit} {
            lappend found [list $net $driver $loads [format "%.0f um" $span] far]
        } elseif {[clock_leaf_tree $net] ne ""} {
            set slew [leaf_slew $loads]
            if {$slew > $slew_limit} {
                lappend found [list $net $driver $loads [format "%.0f um, %.0f ps at %s" $span [expr {1000 * $slew}] \
                    $::typical_corner] far]
            }
        } else {
            set slew [inner_slew $loads]
            if {$slew > $inner_limit} {
                lappend found [list $net $driver $loads [format "%.0f um, %.0f ps at %s" $span [expr {1000 * $slew}] \
                    $::slow_corner] beside]
            }
        }
    }
    return $found
}
proc two_groups {loads} {
    set xs [lmap load $loads {lindex $load 1}]
    set centres [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
    for {set round 0} {$round < 20} {incr round} {
        set groups {{} {}}
        foreach load $loads {
            set x [lindex $load 1]
            set side [expr {abs($x - [lindex $centres 0]) <= abs($x - [lindex $centres 1]) ? 0 : 1}]
            lset groups $side [concat [lindex $groups $side] [list $load]]
        }
        set moved [lmap group $groups {
            expr {[llength $group] ? [tcl::mathfunc::round [expr {([tcl::mathop::+ {*}[lmap l $group {lindex $l 1}]]) / double([llength $group])}]] : 0}
        }]
        if {$moved eq $centres} break
        set centres $moved
    }
    return $groups
}
# The same in both axes, for a net inside a tap's tree, whose loads can stand apart in y as well
proc two_groups_xy {loads} {
    set first [lindex $loads 0]
    set far $first
    set distance -1
    foreach load $loads {
        set d [expr {abs([lindex $load 1] - [lindex $first 1]) + abs([lindex $load 2] - [lindex $first 2])}]
        if {$d > $distance} {
            set far $load
            set distance $d
        }
    }
    set centres [list [lrange $first 1 2] [lrange $far 1 2]]
    for {set round 0} {$round < 20} {incr round} {
        set groups {{} {}}
        foreach load $loads {
            lassign $load iterm x y
            set d [lmap centre $centres {expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}}]
            set side [expr {[lindex $d 0] <= [lindex $d 1] ? 0 : 1}]
            lset groups $side [concat [lindex $groups $side] [list $load]]
        }
        set moved [lmap group $groups {
            if {![llength $group]} { list 0 0 } else {
                list [tcl::mathfunc::round [expr {[tcl::mathop::+ {*}[lmap l $group {lindex $l 1}]] / double([llength $group])}]] \
                    [tcl::mathfunc::round [expr {[tcl::mathop::+ {*}[lmap l $group {lindex $l 2}]] / double([llength $group])}]]
            }
        }]
        if {$moved eq $centres} break
        set centres $moved
    }
    return $groups
}
# Register clock pins far from their leaf buffer move to a nearer leaf of the same tree. The first routed top
# had one register 290 um from its leaf, whose net then ran slow enough (157 ps at tt) to break the 150 ps
# clock slew limit at that register alone.
proc far_clock_sinks {limit} {
    set block [ord::get_db_block]
    set leaves {}
    foreach net [$block getNets] {
        set tree [clock_leaf_tree $net]
        if {$tree eq ""} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [$iterm getAvgXY] ok x y
                dict lappend leaves $tree [list $net $x $y]
            }
        }
    }
    set moves {}
    dict for {tree drivers} $leaves {
        foreach driver $drivers {
            lassign $driver net dx dy
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                lassign [$iterm getAvgXY] ok x y
                set far [expr {abs($x - $dx) + abs($y - $dy)}]
                if {$far <= [ord::microns_to_dbu $limit]} continue
                set best $net
                set best_distance $far
                foreach other $drivers {
                    lassign $other other_net ox oy
                    set distance [expr {abs($x - $ox) + abs($y - $oy)}]
                    if {$distance < $best_distance} {
                        set best $other_net
                        set best_distance $distance
                    }
                }
                if {$best ne $net} {
                    lappend moves [list $iterm $net $best $far $best_distance]
                }
            }
        }
    }
    return $moves
}
set clock_splits [long_clock_nets $clock_net_span_limit $clock_leaf_slew_limit $clock_inner_slew_limit]
set sink_moves [far_clock_sinks $clock_sink_limit]

# SRAM outputs whose loads stand far from the pin, or whose load passes the fraction of the limit, with
# the loads and the farthest load's distance (um)
proc far_sram_outputs {reach fraction} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::sram} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            utl::teeStringBegin
            report_net -corner $::slow_corner -digits 5 [$net getName]
            set text [utl::teeStringEnd]
            if {![regexp {Total capacitance: (?:[0-9.]+-)?([0-9.]+)} $text -> load]} {
                error "eco: no total capacitance in the report of [$net getName]"
            }
            lassign [$iterm getAvgXY] ok px py
            set loads {}
            set far 0
            foreach other [$net getITerms] {
                if {$other eq $iterm} continue
                lappend loads $other
                lassign [$other getAvgXY] ok x y
                set far [expr {max($far, abs($x - $px) + abs($y - $py))}]
            }
            set far [ord::dbu_to_microns $far]
            if {[llength $loads] && ($far > $reach || $load > $fraction * $::sram_output_cap_limit)} {
                lappend found [list $iterm $loads $far $load]
            }
        }
    }
    return $found
}
set sram_outputs [far_sram_outputs $sram_reach $sram_cap_fraction]

if {$timing_met && !$antennas_before && !$electrical && ![llength $clock_splits] && ![llength $sink_moves]
        && ![llength $sram_outputs]} {
    # Nothing to repair: the final database and its parasitics pass through, and a later round leaves the
    # round before it as it stands.
    puts $report "$block_name 7_eco: no repair needed"
    close $report
    if {$eco_source eq "7_eco"} {
        exit
    }
    write_db $build/7_eco.odb
    write_def $build/7_eco.def
    write_verilog $build/7_eco.v
    # file copy keeps the source's date, which would leave each SPEF older than 7_eco.odb; the flat checks
    # refuse such a SPEF, so each copy takes the time of the copy.
    foreach corner $corners {
        file copy -force $build/6_final_$corner.spef $build/7_eco_$corner.spef
        file mtime $build/7_eco_$corner.spef [clock seconds]
    }
    exit
}

# Cells as they stand, decap and fill aside: master and location of each
set spacers [concat $decap_cells $fill_cells]
set standing {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $spacers} continue
    dict set standing [$inst getName] [list [$master getName] [$inst getLocation]]
}

# The final stage's fill went in after routing, and the router takes its cells for obstructions under the
# wires (11,887 markers in a first try), so it comes out for the round and goes in again after it.
set final_fill 0
foreach inst [$block getInsts] {
    if {[string match FILL_* [$inst getName]] && [[$inst getMaster] getName] in $fill_cells} {
        odb::dbInst_destroy $inst
        incr final_fill
    }
}
puts "eco: $final_fill fill cells of the final stage taken out"

set_routing_rc
global_route -start_incremental

set split_nets {}
foreach move $sink_moves {
    lassign $move iterm from to far near
    $iterm disconnect
    $iterm connect $to
    lappend split_nets $from $to
    set line [format "%s 7_eco: clock pin %s moves from %s (%.0f um) to %s (%.0f um)" $block_name [$iterm getName] \
        [$from getName] [ord::dbu_to_microns $far] [$to getName] [ord::dbu_to_microns $near]]
    puts $line
    puts $report $line
}
# Each long clock net keeps the group of loads nearer its driver; a copy of the driver, fed from the same
# net and placed at the other group's centre, takes that group. Both halves keep the tree's depth.
# A net that just lost clock pins to a nearer leaf is judged again in the next round, since its split was
# worked out before the move and would take those pins back.
set moved_from [lsort -unique [lmap move $sink_moves {[lindex $move 1] getName}]]
foreach split $clock_splits {
    lassign $split net driver loads span placement
    if {[$net getName] in $moved_from} {
        set line "$block_name 7_eco: clock net [$net getName] ($span) lost pins to nearer leaves, not split in this round"
        puts $line
        puts $report $line
        continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    lassign [$driver getAvgXY] ok dx dy
    if {$placement eq "far"} {
        lassign [two_groups $loads] west east
        set west_x [expr {[tcl::mathop::+ {*}[lmap l $west {lindex $l 1}]] / double([llength $west])}]
        set east_x [expr {[tcl::mathop::+ {*}[lmap l $east {lindex $l 1}]] / double([llength $east])}]
        set far [expr {abs($dx - $west_x) <= abs($dx - $east_x) ? $east : $west}]
        set cx [expr {round([tcl::mathop::+ {*}[lmap l $far {lindex $l 1}]] / double([llength $far]))}]
        set cy [expr {round([tcl::mathop::+ {*}[lmap l $far {lindex $l 2}]] / double([llength $far]))}]
    } else {
        set groups [two_groups_xy $loads]
        set reach [lmap group $groups {
            expr {[llength $group] ? [tcl::mathop::+ {*}[lmap l $group {expr {abs([lindex $l 1] - $dx) + abs([lindex $l 2] - $dy)}}]] / double([llength $group]) : 0}
        }]
        set far [lindex $groups [expr {[lindex $reach 0] > [lindex $reach 1] ? 0 : 1}]]
        lassign [$inst getLocation] ix iy
        set cx [expr {$ix + [$master getWidth] + [$master getWidth] / 2}]
        set cy $iy
    }
    if {![llength $far] || [llength $far] == [llength $loads]} {
        error "eco: clock net [$net getName] has no second group of loads to split off"
    }
    set input_net ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set input_net [$iterm getNet]
            set input_pin [[$iterm getMTerm] getName]
        } elseif {[$iterm isOutputSignal]} {
            set output_pin [[$iterm getMTerm] getName]
        }
    }
    if {$input_net eq ""} {
        error "eco: clock driver [$inst getName] has no input net"
    }
    set suffix [expr {$eco_round == 1 ? "_split" : "_split$eco_round"}]
    set copy [odb::dbInst_create $block $master "[$inst getName]$suffix"]
    set copy_net [odb::dbNet_create $block "[$net getName]$suffix"]
    $copy_net setSigType CLOCK
    [$copy findITerm $input_pin] connect $input_net
    [$copy findITerm $output_pin] connect $copy_net
    foreach load $far {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $copy_net
    }
    $copy setLocation [expr {$cx - [$master getWidth] / 2}] $cy
    $copy setPlacementStatus PLACED
    # The split net keeps its driver and the rest of its loads, whose cells don't move: its old wires
    # still reach the loads that left, so it is routed again too.
    lappend split_nets $net
    set line [format "%s 7_eco: clock net %s (%s) split, %d loads to %s at (%.1f, %.1f)" $block_name \
        [$net getName] $span [llength $far] [$copy getName] [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]]
    puts $line
    puts $report $line
}

# An input held constant by case analysis in every mode (scan_mode) is left alone by repair, but its slew
# is judged: the first routed top's scan_mode ran 3.7 mm from the west edge to the four partitions with
# 27 antenna diodes and no buffer (8.5 ns at the slow corner). It gets a chain of repeaters, one for each
# group of loads along x; each diode goes with the group it stands in. (Destroying the diodes instead made
# repair_antennas crash later: it names new diodes by a count, and a name already taken gave it no cell.)
proc repeat_constant_port {port master group_um} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set loads {}
    set diodes 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $::diode_cell} {
            incr diodes
        }
        lassign [$iterm getAvgXY] ok x y
        lappend loads [list $iterm $x $y]
    }
    set loads [lsort -integer -index 1 $loads]
    set groups {}
    set group {}
    set group_start 0
    foreach load $loads {
        set x [lindex $load 1]
        if {[llength $group] && $x - $group_start > [ord::microns_to_dbu $group_um]} {
            lappend groups $group
            set group {}
        }
        if {![llength $group]} {
            set group_start $x
        }
        lappend group $load
    }
    lappend groups $group
    set width [[[ord::get_db] findMaster $master] getWidth]
    set feed $net
    set index 0
    foreach group $groups {
        set cx [expr {round([tcl::mathop::+ {*}[lmap l $group {lindex $l 1}]] / double([llength $group]))}]
        set cy [expr {round([tcl::mathop::+ {*}[lmap l $group {lindex $l 2}]] / double([llength $group]))}]
        set buffer [insert_repeater $master ${port}_repeater_$index $feed [lmap l $group {lindex $l 0}] \
            [expr {$cx - $width / 2}] $cy]
        set feed [[$buffer findITerm X] getNet]
        incr index
    }
    return [list $net [llength $groups] $diodes]
}
# A later round finds each such port driving its first repeater only, and leaves it.
set repeated_nets {}
foreach port [expr {$eco_round == 1 ? $constant_ports : {}}] {
    lassign [repeat_constant_port $port $repeater_cell $repeater_group_um] net repeaters diodes
    lappend repeated_nets $net
    set line "$block_name 7_eco: $port gets $repeaters repeaters for its loads, $diodes antenna diodes among them"
    puts $line
    puts $report $line
}

# The partitions' scan pins: the buffers of placement repair between them and the top's scan ports are
# buf_4 and smaller, about 1.1 ns a stage at ss over the band's 3.7 mm, which put up to 5.4 ns of wire behind
# the tester's 10 ns (flat timing of the first routed top, budgets in shift). Each such buffer takes the
# repeater cell's size.
proc scan_path_buffers {} {
    set block [ord::get_db_block]
    set found {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![string match scan_in* $pin] && ![string match scan_out* $pin]} continue
            set net [$iterm getNet]
            set upstream [string match scan_in* $pin]
            while {$net ne "NULL"} {
                set next "NULL"
                foreach other [$net getITerms] {
                    set cell [$other getInst]
                    if {![regexp {^sky130_fd_sc_hd__(buf|clkbuf)_\d+$} [[$cell getMaster] getName]]} continue
                    if {$upstream && [$other isOutputSignal]} {
                        lappend found $cell
                        set next [[$cell findITerm A] getNet]
                    } elseif {!$upstream && [$other isInputSignal]} {
                        lappend found $cell
                        set next [[$cell findITerm X] getNet]
                    }
                }
                set net $next
            }
        }
    }
    return [lsort -unique $found]
}
set upsized 0
foreach inst [scan_path_buffers] {
    if {[regexp {^sky130_fd_sc_hd__buf_(\d+)$} [[$inst getMaster] getName] -> size] && $size < 8} {
        $inst swapMaster [[ord::get_db] findMaster $repeater_cell]
        incr upsized
    }
}
set line "$block_name 7_eco: $upsized buffers between the partitions' scan pins and the scan ports upsized"
puts $line
puts $report $line

# Each SRAM output found above gets a repeater beside its pin, outside the halo, that takes all its loads.
set sram_repeaters {}
foreach output $sram_outputs {
    lassign $output iterm loads far load
    lassign [$iterm getAvgXY] ok x y
    lassign [beside_macro_pin [$iterm getInst] $sram_repeater_cell $x $y] x y
    set net [$iterm getNet]
    lappend sram_repeaters [list [insert_repeater $sram_repeater_cell ${eco_prefix}_sram_repeater_[llength $sram_repeaters] \
        $net $loads $x $y] $iterm]
    lappend repeated_nets $net
}
set line [format "%s 7_eco: %d SRAM outputs get a repeater at the pin (loads up to %.0f um away, up to %.1f fF)" \
    $block_name [llength $sram_outputs] [tcl::mathfunc::max 0 {*}[lmap o $sram_outputs {lindex $o 2}]] \
    [expr {1000 * [tcl::mathfunc::max 0 {*}[lmap o $sram_outputs {lindex $o 3}]]}]]
puts $line
puts $report $line

repair_design -verbose
set line "$block_name 7_eco: after repair_design (new nets unextracted),[slack_line]"
puts $line
puts $report $line

# Nets that repair_design leaves over a slew or capacitance limit, or within the ECO's slew margin of it
# (a first round left 9 pins at 1.50 to 1.53 ns once routed): in the first routed top these were
# buffers of placement repair driving long nets with many antenna diodes, a222oi_1 gates and SRAM outputs
# (31 fF of 28; those now get repeaters of their own, above). A buffer smaller than the repeater cell takes
# the repeater cell's size; any other driver gets a repeater beside it that takes all its loads.
proc violating_nets {slew_limit} {
    set block [ord::get_db_block]
    utl::teeStringBegin
    set_max_transition $slew_limit [current_design]
    report_check_types -max_slew -max_capacitance -violators -digits 3
    set_max_transition $::max_slew [current_design]
    set log [utl::teeStringEnd]
    set nets {}
    foreach line [split $log \n] {
        if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} continue
        set iterm [$block findITerm $name]
        if {$iterm ne "NULL"} {
            set net [$iterm getNet]
        } else {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "eco: electrical report names $name, which is neither a pin nor a port"
            }
            set net [$bterm getNet]
        }
        if {$net ne "NULL"} {
            dict set nets [$net getName] $net
        }
    }
    return [dict values $nets]
}
# A net whose loads stand together (within half a segment of their centre) further from the driver than the
# segment length gets a chain of repeaters along an L-shaped path instead, evenly spaced, the last taking all
# the loads. In run clean-signoff-23 a
# buf_8 that the second round had put beside its driver still drove 2,080 um of wire (0.41 pF) to one buf_16
# on the smp_valid path, 1.625 ns at ss: a repeater at the driver doesn't shorten the wire. A buf_8 drove
# about 1,000 um of the band at 0.7 ns there.
set repeater_segment_um 800.0
# A point outside every macro and its halo: a point inside goes to the nearest edge of the box.
proc outside_macros {x y} {
    set gap [ord::microns_to_dbu [expr {$::macro_halo + 2 * $::row_height}]]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $gap}]
        set y0 [expr {[$box yMin] - $gap}]
        set x1 [expr {[$box xMax] + $gap}]
        set y1 [expr {[$box yMax] + $gap}]
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set moves [lsort -integer -index 0 [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
            [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]]
        lassign [lindex $moves 0] distance x y
    }
    set core [[ord::get_db_block] getCoreArea]
    return [list [expr {min(max($x, [$core xMin]), [$core xMax])}] [expr {min(max($y, [$core yMin]), [$core yMax])}]]
}
# Points along an L-shaped path from (x0, y0) to (x1, y1), count of them, evenly spaced: of the two L paths,
# the one whose points fall inside fewer macros
proc repeater_points {x0 y0 x1 y1 count} {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set best ""
    foreach first {x y} {
        set points {}
        set inside 0
        for {set k 1} {$k <= $count} {incr k} {
            set along [expr {double($length) * $k / ($count + 1)}]
            if {$first eq "x"} {
                set leg [expr {abs($x1 - $x0)}]
                if {$along <= $leg} {
                    set point [list [expr {round($x0 + ($x1 > $x0 ? 1 : -1) * $along)}] $y0]
                } else {
                    set point [list $x1 [expr {round($y0 + ($y1 > $y0 ? 1 : -1) * ($along - $leg))}]]
                }
            } else {
                set leg [expr {abs($y1 - $y0)}]
                if {$along <= $leg} {
                    set point [list $x0 [expr {round($y0 + ($y1 > $y0 ? 1 : -1) * $along)}]]
                } else {
                    set point [list [expr {round($x0 + ($x1 > $x0 ? 1 : -1) * ($along - $leg))}] $y1]
                }
            }
            set moved [outside_macros {*}$point]
            if {$moved ne $point} {
                incr inside
            }
            lappend points $moved
        }
        if {$best eq "" || $inside < [lindex $best 0]} {
            set best [list $inside $points]
        }
    }
    return [lindex $best 1]
}
# The cell pin that drives a net, or "" for a net driven by a port
proc net_driver {net} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    return $driver
}
set strengthened 0
set buffered 0
set chained 0
foreach net [violating_nets [expr {$max_slew - $eco_slew_margin}]] {
    set driver [net_driver $net]
    if {$driver eq ""} {
        puts $report "$block_name 7_eco: [$net getName] is driven by a port and left as it is"
        continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lassign [$driver getAvgXY] ok dx dy
    set loads {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver} continue
        lappend loads $iterm
        lassign [$iterm getAvgXY] ok x y
        lappend xs $x
        lappend ys $y
    }
    set cx [expr {round(double([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
    set cy [expr {round(double([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
    set spread 0
    foreach x $xs y $ys {
        set spread [expr {max($spread, abs($x - $cx) + abs($y - $cy))}]
    }
    set far [ord::dbu_to_microns [expr {abs($cx - $dx) + abs($cy - $dy)}]]
    set count [expr {int(ceil($far / $repeater_segment_um)) - 1}]
    if {$count > 0 && [ord::dbu_to_microns $spread] <= $repeater_segment_um / 2 && ![[$inst getMaster] isBlock]} {
        set feed $net
        set index 0
        set width [[[ord::get_db] findMaster $repeater_cell] getWidth]
        foreach point [repeater_points $dx $dy $cx $cy $count] {
            lassign $point x y
            set buffer [insert_repeater $repeater_cell ${eco_prefix}_repeater_${buffered}_[incr index] $feed $loads \
                [expr {$x - $width / 2}] $y]
            set feed [[$buffer findITerm X] getNet]
        }
        set line [format "%s 7_eco: %s runs %.0f um from its driver to its loads, %d repeaters along it" \
            $block_name [$net getName] $far $count]
        puts $line
        puts $report $line
        lappend repeated_nets $net
        incr buffered
        incr chained
        continue
    }
    if {[regexp {^sky130_fd_sc_hd__buf_(\d+)$} $master -> size] && $size < 8} {
        $inst swapMaster [[ord::get_db] findMaster $repeater_cell]
        incr strengthened
        continue
    }
    set x $dx
    set y $dy
    if {[[$inst getMaster] isBlock]} {
        lassign [beside_macro_pin $inst $repeater_cell $x $y] x y
    }
    insert_repeater $repeater_cell ${eco_prefix}_repeater_$buffered $net $loads $x $y
    lappend repeated_nets $net
    incr buffered
}
set line "$block_name 7_eco: after the drivers of violating nets were strengthened ($strengthened) or buffered ($buffered, $chained of them along the net),[slack_line]"
puts $line
puts $report $line

# Output ports behind a buffer tree
# An output port's worst path that misses the setup margin and reaches a gate through two or more buffers of a
# tree (placement repair's buffering of a high-fanout net) gets a chain of repeaters of its own from the tree's
# root net to that gate, spaced as above, and the gate leaves the tree. In run clean-signoff-24 rwd_req_ready,
# the AND of the rewind engine's accept flag with the core reset, took the reset 3,800 um from its synchronizer in
# the west through three buffers of its tree (buf_16 and buf_12, 18 and 19 loads each, 2.7 ns at ss) and missed
# by 0.337 ns after the first round; that round's repair had sized the tree's buffers and read +0.173 ns on its
# estimate, which leaves the rerouted nets' wires out. A chain of the round's own, named *_output_chain_*, is
# never rebuilt.
proc buffer_cell {inst} {
    return [regexp {^sky130_fd_sc_hd__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]
}
proc output_chain_candidates {margin} {
    set block [ord::get_db_block]
    set found {}
    foreach port [all_outputs] {
        set paths [find_timing_paths -to $port -path_delay max -corner $::slow_corner -group_path_count 1]
        if {![llength $paths]} continue
        set path [lindex $paths 0]
        if {[get_property $path slack] >= $margin} continue
        set pins [lmap point [get_property $path points] {get_full_name [get_property $point pin]}]
        # The last gate input on the path whose net a buffer drives, behind at least two buffers in a row
        for {set index [expr {[llength $pins] - 1}]} {$index >= 0} {incr index -1} {
            set iterm [$block findITerm [lindex $pins $index]]
            if {$iterm eq "NULL" || ![$iterm isInputSignal]} continue
            set gate [$iterm getInst]
            if {[buffer_cell $gate] || [[$gate getMaster] isBlock]} continue
            set net [$iterm getNet]
            set depth 0
            set own 0
            while {$net ne "NULL"} {
                set driver [net_driver $net]
                if {$driver eq ""} break
                set driver [$driver getInst]
                if {![buffer_cell $driver]} break
                if {[string match *_output_chain_* [$driver getName]]} {
                    set own 1
                }
                incr depth
                set net [[$driver findITerm A] getNet]
            }
            if {$depth >= 2 && !$own && $net ne "NULL"} {
                lappend found [list [get_full_name $port] $iterm $net $depth [get_property $path slack]]
            }
            break
        }
    }
    return $found
}
set output_chains 0
foreach candidate [output_chain_candidates $eco_setup_margin] {
    lassign $candidate port iterm root depth slack
    set driver [net_driver $root]
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] ok dx dy
    lassign [$iterm getAvgXY] ok gx gy
    set far [ord::dbu_to_microns [expr {abs($gx - $dx) + abs($gy - $dy)}]]
    set count [expr {max(1, int(ceil($far / $repeater_segment_um)) - 1)}]
    set width [[[ord::get_db] findMaster $repeater_cell] getWidth]
    lappend repeated_nets [$iterm getNet]
    set feed $root
    set index 0
    foreach point [repeater_points $dx $dy $gx $gy $count] {
        lassign $point x y
        set buffer [insert_repeater $repeater_cell ${eco_prefix}_output_chain_${output_chains}_[incr index] $feed \
            [list $iterm] [expr {$x - $width / 2}] $y]
        set feed [[$buffer findITerm X] getNet]
    }
    lappend repeated_nets $root
    incr output_chains
    set line [format "%s 7_eco: %s (%.3f ns at %s): %s leaves a tree of %d buffers for %d repeaters from %s, %.0f um" \
        $block_name $port $slack $slow_corner [$iterm getName] $depth $count [$root getName] $far]
    puts $line
    puts $report $line
}

# Useful skew for input port paths
# A register that misses the setup margin on a path from an input port, and whose own paths keep
# clock_lend_slack at the slow corner, gets a delay cell on its clock pin, once: a register whose clock pin an
# earlier round's delay cell drives is left. In clean-signoff-6 the step took only registers that missed by more
# than the margin; round 1 found none at -0.095 ns, its repair reached +0.071 ns, and the routed round read -0.160. The port's input delay counts from the
# late arrival of a register near the mean and the capture from this register's early one, so the 5% clock derates
# on about 6.4 ns of insertion take some 0.7 ns from such a path. In clean-signoff-5 the rewind engine's stream
# registers behind rwd_ready missed by 0.39 ns with 5 to 10 ns to spare on their own paths, and repair found no
# buffering for the path. Hold repair below takes what the later clock costs. Sign-off holds port registers within
# 0.5 ns of the mean arrival, which these meet (about 6.38 ns at ss), so each takes the longest of the delay cells
# that keeps it within clock_skew_room: a clkdlybuf4s50_1 put them 0.84 ns late, a clkdlybuf4s25_1 one 0.51 ns.
set clock_lend_slack 2.0
set clock_delay_cells {sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s15_1
    sky130_fd_sc_hd__clkbuf_2}
set clock_skew_room 0.42
set candidates {}
foreach path [find_timing_paths -path_delay max -corner $slow_corner -group_path_count 500 -endpoint_path_count 1 \
        -slack_max $eco_setup_margin] {
    if {[llength [get_ports -quiet [get_full_name [get_property $path startpoint]]]]} {
        lappend candidates [file dirname [get_full_name [get_property $path endpoint]]]
    }
}
# The paths are read before any edit, since an edit frees them.
set delayed {}
foreach name [lsort -unique $candidates] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set delayed_before 0
    if {$clock_net ne "NULL"} {
        foreach iterm [$clock_net getITerms] {
            if {[$iterm isOutputSignal] && [string match *_clock_delay_* [[$iterm getInst] getName]]} {
                set delayed_before 1
            }
        }
    }
    if {$delayed_before} continue
    set own [find_timing_paths -from [get_pins $name/CLK] -path_delay max -corner $slow_corner]
    set own_slack [expr {[llength $own] ? [get_property [lindex $own 0] slack] : 1e9}]
    if {$own_slack >= $clock_lend_slack} {
        lappend delayed $name
    }
}
set latest 0.0
set index 0
foreach name $delayed {
    set clock_pin [[$block findInst $name] findITerm CLK]
    lassign [$clock_pin getAvgXY] ok x y
    set delay_cell [insert_repeater [lindex $clock_delay_cells 0] ${eco_prefix}_clock_delay_[incr index] \
        [$clock_pin getNet] [list $clock_pin] $x $y]
    foreach cell $clock_delay_cells {
        $delay_cell swapMaster [[ord::get_db] findMaster $cell]
        sta::worst_slack_cmd max
        set arrivals [::clock_arrival::at_vertex [lindex [[sta::find_pin $name/CLK] vertices] 0] rise]
        set clock [lindex [dict keys $arrivals] 0]
        set late [expr {1e9 * [dict get $arrivals $clock $slow_corner] - [mean_clock_arrival $clock $slow_corner]}]
        if {$late <= $clock_skew_room} break
    }
    set latest [expr {max($latest, $late)}]
}
set line [format "%s 7_eco: %d registers on input port paths get a delay cell on their clock pin, up to %.3f ns after the mean" \
    $block_name [llength $delayed] $latest]
puts $line
puts $report $line

# The output chains are not held with dont_touch here: a rebuffer move on a held chain net stops repair_timing
# (ODB-0372).
if {[worst max] < $eco_setup_margin || [worst min] < $eco_hold_margin} {
    repair_timing -setup -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
        -max_buffer_percent $hold_buffer_percent -verbose
}
set line "$block_name 7_eco: after repair_timing (new nets unextracted),[slack_line]"
puts $line
puts $report $line
report_check_types -max_slew -max_capacitance -violators -digits 3 > $build/reports/7_eco_electrical.txt

# New and resized cells, and the decap and fill cells around them
set touched {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $spacers} continue
    set name [$inst getName]
    if {![dict exists $standing $name] || [lindex [dict get $standing $name] 0] ne [$master getName]} {
        lappend touched $inst
    }
}
set cleared [clear_spacers [concat $touched $antenna_insts] $eco_clearance $eco_rows]

# Only the new and resized cells move in legalisation.
legalise_only $touched

# Where legalisation left each SRAM repeater: one far from its pin brings the long net back to the SRAM.
set sram_far_repeaters 0
set sram_repeater_distance 0
foreach pair $sram_repeaters {
    lassign $pair buffer iterm
    lassign [$iterm getAvgXY] ok px py
    lassign [[$buffer findITerm A] getAvgXY] ok x y
    set distance [ord::dbu_to_microns [expr {abs($x - $px) + abs($y - $py)}]]
    set sram_repeater_distance [expr {max($sram_repeater_distance, $distance)}]
    if {$distance > $sram_reach} {
        incr sram_far_repeaters
        set line [format "%s 7_eco: %s stands %.0f um from %s, over the reach of %.0f um" $block_name \
            [$buffer getName] $distance [$iterm getName] $sram_reach]
        puts $line
        puts $report $line
    }
}
set line [format "%s 7_eco: SRAM repeaters legalised, up to %.1f um from their pins, %d over the reach" \
    $block_name $sram_repeater_distance $sram_far_repeaters]
puts $line
puts $report $line
connect_supplies

# Nets on a new, resized or moved cell are routed again, and so are nets that lost a cell.
set changed {}
set new_cells 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $spacers} continue
    set name [$inst getName]
    if {![dict exists $standing $name]} {
        incr new_cells
    } elseif {[dict get $standing $name] eq [list [$master getName] [$inst getLocation]]} {
        continue
    } elseif {[lindex [dict get $standing $name] 0] ne [$master getName]} {
        incr resized
    } else {
        incr moved
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        dict set changed [$net getName] $net
    }
}
foreach net [concat $split_nets $repeated_nets] {
    dict set changed [$net getName] $net
}
# A net that keeps its wires is routed again too where one of them ends on a pin at the router's first worker
# line (split_pin_nets): the route session would otherwise stop on that pin (DRT-1231), as the first route
# sessions of the ECO rounds in runs sync_bank-eco-1 and clean-signoff-1 did, each on an sdfrtp_1 RESET_B pin.
set cut_nets 0
dict for {name pins} [split_pin_nets] {
    foreach pin [lsort -unique $pins] {
        lassign $pin iterm layer x y
        set line [format "%s 7_eco: a wire of %s ends on %s at the router's worker line (%s, %.3f, %.3f um)" \
            $block_name $name $iterm $layer [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        puts $line
        puts $report $line
    }
    if {![dict exists $changed $name]} {
        dict set changed $name [$block findNet $name]
        incr cut_nets
    }
}
set line "$block_name 7_eco: $cut_nets nets with a wire cut on a pin at the router's worker line routed again"
puts $line
puts $report $line
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set line "$block_name 7_eco: $new_cells new cells, $resized resized, $moved moved, $cleared decap and fill cells cleared, [dict size $changed] nets routed again"
puts $line
puts $report $line
global_route -end_incremental
close $report
write_db $build/7_eco_edit.odb
