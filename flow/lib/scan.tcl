# Scan insertion on the database: scan twins after the netlist is read, chains stitched after global placement

# Every flop becomes its scan twin (dfxtp to sdfxtp, edfxtp to sedfxtp, dfrtp to sdfrtp), keeping its name
# and nets, with its scan enable on the enable port. odb can't swap masters whose pins differ, so each
# flop is removed and made again.
proc swap_scan_flops {enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [[$block findBTerm $enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^sky130_fd_sc_hd__(e?df\w+)$} $master_name -> flop]} continue
        set twin [$db findMaster sky130_fd_sc_hd__s$flop]
        if {$twin eq "NULL"} {
            error "scan: $master_name has no scan twin"
        }
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $name]
        foreach {pin net} $nets {
            [$inst findITerm $pin] connect $net
        }
        [$inst findITerm SCE] connect $enable
        incr swapped
    }
    puts "scan: $swapped flops swapped for their scan twins"
    return $swapped
}

# Scan flops of the block
proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
            lappend flops $inst
        }
    }
    return $flops
}

# Centre of an instance in um
proc instance_centre {inst} {
    set box [$inst getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Flops in serpentine order through bands of the given height (0: from the flop density), so that a chain
# starts and ends near the edge that holds its pins. For the north edge it runs down through the west half of
# the group and up through the east half; for the west edge it runs east through the south half and back
# west through the north half.
proc serpentine {flops band edge} {
    set placed {}
    foreach inst $flops {
        lassign [instance_centre $inst] x y
        if {$edge eq "west"} {
            lappend placed [list $inst $y [expr {-$x}]]
        } else {
            lappend placed [list $inst $x $y]
        }
    }
    if {$band == 0} {
        set across [lmap item $placed {lindex $item 1}]
        set along [lmap item $placed {lindex $item 2}]
        set area [expr {([tcl::mathfunc::max {*}$across] - [tcl::mathfunc::min {*}$across] + 1.0) * \
            ([tcl::mathfunc::max {*}$along] - [tcl::mathfunc::min {*}$along] + 1.0)}]
        set band [expr {sqrt(3.0 * $area / [llength $placed])}]
    }
    set placed [lsort -real -index 1 $placed]
    set half [expr {[llength $placed] / 2}]
    set order {}
    foreach part [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]] direction {down up} {
        set keyed {}
        foreach item $part {
            lassign $item inst x y
            set row [expr {int(floor($y / $band))}]
            if {$direction eq "down"} {
                set row [expr {-$row}]
            }
            set along [expr {$row % 2 ? -$x : $x}]
            lappend keyed [list $inst $row $along]
        }
        foreach item [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {
            lappend order [lindex $item 0]
        }
    }
    return $order
}

# The net that an input port drives, past the port buffer if there is one
proc port_input_net {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    while {1} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]]} break
        set net [[$inst findITerm X] getNet]
    }
    return $net
}

# The buffer input that ties an output port low, found back through the port buffers
proc port_tie_pin {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set pin ""
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "scan: $port has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master eq $::tie_cell} {
            if {$pin eq ""} {
                error "scan: $port is tied without a buffer"
            }
            return $pin
        }
        if {![string match sky130_fd_sc_hd__buf_* $master]} {
            error "scan: $port is driven by $master, not by a tied buffer"
        }
        set pin [$inst findITerm A]
        set net [$pin getNet]
    }
}

# One chain: scan input port, the flops in order, scan output port
# A lockup latch goes between two flops of different clocks. It is transparent while its own clock, that of
# the flop before it, is low, so the next flop takes the value that was launched a half cycle earlier.
proc stitch_chain {in_port out_port flops} {
    set block [ord::get_db_block]
    set source [port_input_net $in_port]
    # A scan input has no load before stitching, so it has no port buffer yet: it gets one of its own, which
    # the placement flow then puts beside its pin like every other port buffer.
    set bterm [$block findBTerm $in_port]
    if {$source eq [$bterm getNet]} {
        set name [string map {[ _ ] {}} $in_port]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::port_buffer_cell] port_buffer_$name]
        [$buffer findITerm A] connect $source
        set source [odb::dbNet_create $block port_buffer_${name}_out]
        [$buffer findITerm X] connect $source
        set pin [$bterm getBBox]
        $buffer setLocation [$pin xMin] [$pin yMin]
        $buffer setPlacementStatus PLACED
    }
    set previous_clock ""
    set latches 0
    foreach inst $flops {
        set clock [[$inst findITerm CLK] getNet]
        if {$previous_clock ne "" && [clock_root $clock] ne [clock_root $previous_clock]} {
            set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::lockup_latch] \
                scan_lockup_[incr ::lockup_count]]
            [$latch findITerm D] connect $source
            [$latch findITerm GATE_N] connect $previous_clock
            set source [odb::dbNet_create $block scan_lockup_${::lockup_count}_out]
            [$latch findITerm Q] connect $source
            lassign [instance_centre $inst] x y
            $latch setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
            $latch setPlacementStatus PLACED
            incr latches
        }
        [$inst findITerm SCD] connect $source
        set source [[$inst findITerm Q] getNet]
        set previous_clock $clock
    }
    set tie [port_tie_pin $out_port]
    $tie disconnect
    $tie connect $source
    puts "scan: $in_port -> [llength $flops] flops -> $out_port, $latches lockup latches"
}

# Tie cells left without loads once the scan outputs are stitched
proc remove_idle_ties {} {
    set removed 0
    foreach inst [instances_of $::tie_cell] {
        set used 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal] && [llength [$net getITerms]] > 1} {
                set used 1
            }
        }
        if {!$used} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                $iterm disconnect
                if {$net ne "NULL" && [$iterm isOutputSignal] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                    odb::dbNet_destroy $net
                }
            }
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    puts "scan: $removed idle tie cells removed"
}

# The clock net at the root of a flop's clock: through clock gates and clock buffers to a port
proc clock_root {net} {
    while {1} {
        if {[llength [$net getBTerms]]} {
            return $net
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return $net
        }
        set inst [$driver getInst]
        set input ""
        foreach pin {CLK A} {
            if {[$inst findITerm $pin] ne "NULL"} {
                set input [$inst findITerm $pin]
                break
            }
        }
        if {$input eq "" || [$input getNet] eq "NULL"} {
            return $net
        }
        set net [$input getNet]
    }
}
