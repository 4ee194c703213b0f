# Procedures of the timing ECO's two sessions (flow/stages/eco.tcl edits, flow/stages/eco_route.tcl routes)

# Extraction changes the database's wires (it drops the router's patches, and the detailed router then meets
# wires it cannot read), so a session extracts only after its database is written.
proc extract {tag corners} {
    define_process_corner -ext_model_index 0 X
    foreach corner $corners {
        extract_parasitics -ext_model_file [extraction_rules $corner]
        write_spef $::build/${tag}_$corner.spef
    }
}

# Timing on a stage's parasitics, read on both sides of the constraints: a load set after the parasitics is
# timed wrongly until they are read again.
proc time_on {tag} {
    foreach corner $::session_corners {
        read_spef -corner $corner $::build/${tag}_$corner.spef
    }
    set ::clock_tree_built 1
    read_constraints func
    foreach corner $::session_corners {
        read_spef -corner $corner $::build/${tag}_$corner.spef
    }
}

proc slack_line {} {
    set line ""
    foreach corner $::session_corners {
        append line [format " %s setup %.3f (tns %.3f) hold %.3f (tns %.3f)" $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
    append line [format ", %d slew and %d capacitance violations" [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count]]
    return $line
}

proc worst {side} {
    return [tcl::mathfunc::min {*}[lmap corner $::session_corners {worst_slack -$side -corner $corner}]]
}

# The antenna checker's report as a list of {net pin violated}, one entry for each gate pin it lists
proc antenna_report {report} {
    if {![file exists $report]} {
        error "eco: antenna report $report is missing"
    }
    set file [open $report]
    set text [read $file]
    close $file
    set entries {}
    set net ""
    set pin ""
    foreach line [split $text \n] {
        if {[regexp {^Net:\s+(\S+)} $line -> name]} {
            set net $name
            set pin ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)\s} $line -> name]} {
            set pin $name
            lappend entries [list $net $pin 0]
        } elseif {$pin ne "" && [string match "*VIOLATED*" $line]} {
            lset entries end 2 1
        }
    }
    return $entries
}

# Gate pins (inst/pin) that break an antenna rule
proc antenna_gate_pins {report} {
    set pins {}
    foreach entry [antenna_report $report] {
        lassign $entry net pin violated
        if {$violated} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

# Instances of every gate on a net that breaks an antenna rule: diodes may go beside any of them
proc antenna_gates {report} {
    set entries [antenna_report $report]
    set nets {}
    foreach entry $entries {
        lassign $entry net pin violated
        if {$violated} {
            dict set nets $net 1
        }
    }
    set gates {}
    foreach entry $entries {
        lassign $entry net pin violated
        if {[dict exists $nets $net]} {
            lappend gates [join [lrange [split $pin /] 0 end-1] /]
        }
    }
    return [lsort -unique $gates]
}

# Room for new cells: the decap and fill cells within across um and rows rows of each instance come out.
# Returns how many.
proc clear_spacers {insts across rows} {
    set block [ord::get_db_block]
    set spacers [concat $::decap_cells $::fill_cells]
    set across [ord::microns_to_dbu $across]
    set rows [expr {$rows * [ord::microns_to_dbu $::row_height]}]
    set boxes [lmap inst $insts {
        set box [$inst getBBox]
        list [expr {[$box xMin] - $across}] [expr {[$box yMin] - $rows}] [expr {[$box xMax] + $across}] [expr {[$box yMax] + $rows}]
    }]
    set cleared 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $spacers} continue
        set box [$inst getBBox]
        foreach clear $boxes {
            lassign $clear x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                odb::dbInst_destroy $inst
                incr cleared
                break
            }
        }
    }
    return $cleared
}

# Legalisation that moves only the given cells: every other placed cell is locked around it.
proc legalise_only {insts} {
    set movable {}
    foreach inst $insts {
        dict set movable [$inst getName] 1
    }
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $movable [$inst getName]] || [[$inst getMaster] isBlock]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend held $inst
            $inst setPlacementStatus LOCKED
        }
    }
    set_placement_padding -masters $::padded_cells -left 1 -right 1
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

# Router markers in a detailed route report
proc router_markers {report} {
    if {![file exists $report]} {
        return 0
    }
    set file [open $report]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    return $markers
}

# Notches on met5
# Sign-off's deck found six met5 spacing errors (m5.2, 1.6 um) in clean-signoff-6 that the router's own check had
# passed: net4790, routed again by the ECO, turned back on itself on met5, so that two of its own wires ran 0.7 um
# apart. Two met5 shapes of one signal net that face each other closer than the spacing, with the gap between them
# not filled by a third shape of the net, make such a notch. On clean-signoff-6's routed top this finds net4790 at
# (1357.1, 744.4) and no other net, where the deck's four m5.2 markers lie. Returns
# {net {x y}} for each net with one, at the first pair found, in um.
proc met5_notch_nets {spacing_um} {
    set spacing [ord::microns_to_dbu $spacing_um]
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
        set boxes {}
        set itr [odb::dbWirePathItr]
        $itr begin [$net getWire]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        while {[$itr getNextPath $path]} {
            while {[$itr getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    # A via's met5 enclosure is metal of the net too.
                    set via [$shape getTechVia]
                    if {$via eq "NULL" || [[$via getTopLayer] getName] ne "met5"} continue
                    lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
                    foreach box [$via getBoxes] {
                        if {[[$box getTechLayer] getName] ne "met5"} continue
                        set cx [expr {($x0 + $x1) / 2}]
                        set cy [expr {($y0 + $y1) / 2}]
                        lappend boxes [list [expr {$cx + [$box xMin]}] [expr {$cy + [$box yMin]}] \
                            [expr {$cx + [$box xMax]}] [expr {$cy + [$box yMax]}]]
                    }
                    continue
                }
                if {[[$path_shape cget -layer] getName] ne "met5"} continue
                lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
        set count [llength $boxes]
        for {set i 0} {$i < $count} {incr i} {
            lassign [lindex $boxes $i] ax0 ay0 ax1 ay1
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                lassign [lindex $boxes $j] bx0 by0 bx1 by1
                set dx [expr {max(0, max($ax0, $bx0) - min($ax1, $bx1))}]
                set dy [expr {max(0, max($ay0, $by0) - min($ay1, $by1))}]
                # Shapes that touch or overlap are one piece of metal; a gap below the spacing is the error,
                # unless a third shape of the net fills it (a step, where a wire turns).
                # Corner to corner the deck measures nothing (projection): in clean-signoff-6 it passed 1.59 um.
                if {$dx == 0 && $dy == 0 || $dx > 0 && $dy > 0} continue
                if {$dx + $dy >= $spacing} continue
                set gx0 [expr {$dx > 0 ? min($ax1, $bx1) : max($ax0, $bx0)}]
                set gx1 [expr {$dx > 0 ? max($ax0, $bx0) : min($ax1, $bx1)}]
                set gy0 [expr {$dy > 0 ? min($ay1, $by1) : max($ay0, $by0)}]
                set gy1 [expr {$dy > 0 ? max($ay0, $by0) : min($ay1, $by1)}]
                set filled 0
                for {set k 0} {$k < $count} {incr k} {
                    if {$k == $i || $k == $j} continue
                    lassign [lindex $boxes $k] kx0 ky0 kx1 ky1
                    if {$kx0 <= $gx0 && $kx1 >= $gx1 && $ky0 <= $gy0 && $ky1 >= $gy1} {
                        set filled 1
                        break
                    }
                }
                if {!$filled} {
                    dict set found [$net getName] [list [ord::dbu_to_microns [expr {($ax0 + $bx1) / 2}]] \
                        [ord::dbu_to_microns [expr {($ay0 + $by1) / 2}]]]
                    break
                }
            }
            if {[dict exists $found [$net getName]]} break
        }
    }
    return $found
}

# Pins that a kept wire reaches only across the router's first worker line
# The detailed router's first pass cuts the die into workers of 7 gcells, from the gcell grid's origin, and writes
# each wire back cut at their edges. An incremental route keeps a routed net's wires, and a worker takes each pin
# on which one of that net's wire ends lies as a pin of the net, with only the access points inside its own box.
# Where a pin's metal crosses a worker line and a wire leaves it across that line, the cut end lies on the pin in
# the next worker, which holds none of its access points, and the router stops (DRT-1231, "does not have access
# point"). Only a pin with met1 can meet a cut met1 wire so; sky130_fd_sc_hd__sdfrtp_1's RESET_B has 3.7 um of it,
# its only signal pin with met1 (the kit has 56 such pins, among them dfrtp RESET_B, fa A and B, dlclkp CLK). On the
# edit database of the ECO session that stopped on u_island_1/u_resampler/_697_/RESET_B, this finds that pin
# (net5184, a met1 wire cut at x = 1980.3 um = 41 workers of 48.3 um, inside the pin's met1 to 1980.355) and no
# other; on release 1.1's routed top it finds none (run record drt-1231-1). Returns {net {pin layer x y} ...}
# in dbu for each net with such a pin.
proc split_pin_nets {} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} {
        error "split_pin_nets: the database has no gcell grid"
    }
    set lines {}
    foreach axis {x y} list [list [$grid getGridX] [$grid getGridY]] {
        for {set i 0} {$i < [llength $list]} {incr i 7} {
            dict set lines $axis [lindex $list $i] 1
        }
    }
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        # Wire ends on a worker line: a cut end has no extension, so its shape ends on the line itself.
        set ends {}
        set itr [odb::dbWirePathItr]
        $itr begin [$net getWire]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        while {[$itr getNextPath $path]} {
            while {[$itr getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} continue
                set layer [[$path_shape cget -layer] getName]
                lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
                if {$x1 - $x0 >= $y1 - $y0} {
                    foreach x [list $x0 $x1] {
                        if {[dict exists $lines x $x]} {
                            lappend ends [list $layer $x [expr {($y0 + $y1) / 2}]]
                        }
                    }
                }
                if {$y1 - $y0 >= $x1 - $x0} {
                    foreach y [list $y0 $y1] {
                        if {[dict exists $lines y $y]} {
                            lappend ends [list $layer [expr {($x0 + $x1) / 2}] $y]
                        }
                    }
                }
            }
        }
        if {![llength $ends]} continue
        # Pin shapes of the net's cells on the wire's layer, placed as the cell stands
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            set bbox [$iterm getBBox]
            set place [$inst getBBox]
            set width [$master getWidth]
            set height [$master getHeight]
            set orient [$inst getOrient]
            foreach end $ends {
                lassign $end layer px py
                if {$px < [$bbox xMin] || $px > [$bbox xMax] || $py < [$bbox yMin] || $py > [$bbox yMax]} continue
                set hit 0
                foreach mpin [[$iterm getMTerm] getMPins] {
                    foreach box [$mpin getGeometry] {
                        set box_layer [$box getTechLayer]
                        if {$box_layer eq "NULL" || [$box_layer getName] ne $layer} continue
                        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx0 by0 bx1 by1
                        if {$orient in {MY R180}} {
                            lassign [list [expr {$width - $bx1}] [expr {$width - $bx0}]] bx0 bx1
                        } elseif {$orient ni {R0 MX}} {
                            error "split_pin_nets: [$inst getName] stands in $orient"
                        }
                        if {$orient in {MX R180}} {
                            lassign [list [expr {$height - $by1}] [expr {$height - $by0}]] by0 by1
                        }
                        set bx0 [expr {$bx0 + [$place xMin]}]
                        set bx1 [expr {$bx1 + [$place xMin]}]
                        set by0 [expr {$by0 + [$place yMin]}]
                        set by1 [expr {$by1 + [$place yMin]}]
                        if {$px >= $bx0 && $px <= $bx1 && $py >= $by0 && $py <= $by1} {
                            set hit 1
                        }
                    }
                }
                if {$hit} {
                    dict lappend found [$net getName] [list [$iterm getName] $layer $px $py]
                }
            }
        }
    }
    return $found
}

# Routes again, in one incremental global route, each net that split_pin_nets finds, and reports each pin.
# For a session that routes a database whose wires a detailed_route has written.
proc unroute_split_pin_nets {report tag} {
    set found [split_pin_nets]
    if {[dict size $found]} {
        global_route -start_incremental
        dict for {name pins} $found {
            foreach pin [lsort -unique $pins] {
                lassign $pin iterm layer x y
                puts $report [format "%s %s: a wire of %s ends on %s at the router's worker line (%s, %.3f, %.3f um); routed again" \
                    $::block_name $tag $name $iterm $layer [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            }
            set net [[ord::get_db_block] findNet $name]
            odb::dbWire_destroy [$net getWire]
        }
        global_route -end_incremental
    }
    puts $report "$::block_name $tag: [dict size $found] nets with a wire cut on a pin at the router's worker line routed again"
    return [dict size $found]
}
