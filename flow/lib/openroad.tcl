# Helpers for the openroad stage scripts

source flow/lib/kit.tcl
source flow/$::env(BLOCK)/setup.tcl
set block_name $::env(BLOCK)
set build $::env(BUILD_DIR)
file mkdir $build/reports

# Technology, cells and macros, with Liberty for one corner or several
# With several corners each is a corner of its own in STA, and wire RC follows it (set_routing_rc).
proc read_kit {{corners ""}} {
    global tech_lef cell_lef macro_lef macro_liberty slow_corner
    if {$corners eq ""} {
        set corners $slow_corner
    }
    set ::session_corners $corners
    read_lef $tech_lef
    read_lef $cell_lef
    foreach file $macro_lef {
        read_lef $file
    }
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set files [list [cell_liberty $corner]]
        if {[dict exists $macro_liberty $corner]} {
            lappend files {*}[dict get $macro_liberty $corner]
        }
        foreach file $files {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $file
            } else {
                read_liberty $file
            }
        }
    }
}

proc open_netlist {} {
    read_verilog $::build/1_synth.v
    link_design $::top
    set_dont_use $::dont_use_cells
}

proc open_stage {name} {
    read_db $::build/$name.odb
    set_dont_use $::dont_use_cells
}

# Constraints of a mode
# A constraint that matches nothing is an error here, although STA only warns about it.
proc read_constraints {{mode func}} {
    set sdc constraints/${::block_name}_$mode.sdc
    if {![file exists $sdc]} {
        error "constraints: $sdc is missing"
    }
    utl::teeStringBegin
    set failed [catch {read_sdc $sdc} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        error "constraints: $sdc: $message"
    }
    set unmatched [regexp -all -inline -line {^.*(?:not found|no valid objects).*$} $log]
    if {[llength $unmatched]} {
        error "constraints: $sdc names [llength $unmatched] objects that match nothing"
    }
}

# Every endpoint constrained, every register clocked, no loop
# Inputs without an input delay pass: the asynchronous resets are bounded by set_max_delay instead.
# Endpoints named in unstitched_scan (scan outputs with no arc until the chains are stitched) pass too.
proc check_constraints {} {
    utl::teeStringBegin
    check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks
    set log [utl::teeStringEnd]
    set problems {}
    set excused 0
    set heading ""
    foreach line [split "$log\nWarning: end" \n] {
        if {[regexp {^Warning: (.*)$} $line -> warning]} {
            if {$heading ne "" && !$listed} {
                lappend problems $heading
            }
            set heading $warning
            set listed 0
            continue
        }
        if {$heading eq "" || ![regexp {^\s+(\S+)$} $line -> object]} continue
        set listed 1
        set known 0
        foreach pattern $::unstitched_scan {
            if {[string match "*unconstrained endpoints*" $heading] && [string match $pattern $object]} {
                set known 1
            }
        }
        if {$known} {
            incr excused
        } else {
            lappend problems "$heading $object"
        }
    }
    if {[llength $problems]} {
        error "check_setup: [llength $problems] problems, first [lrange $problems 0 4]"
    }
    puts "check_setup clean, $excused unstitched scan endpoints left to scan insertion"
}

# Wire parasitics by corner, and the layers that routing may use
# Every corner takes the resistance and capacitance of kit.tcl's layer_rc, and the platform's file serves for
# its vias. Signal wires are estimated on met2 and clock wires on met4.
proc set_routing_rc {} {
    global platform_dir min_routing_layer min_clock_layer max_routing_layer layer_rc
    source $platform_dir/setRC.tcl
    set file [open $platform_dir/setRC.tcl]
    set text [read $file]
    close $file
    set several [expr {[llength $::session_corners] > 1}]
    foreach corner $::session_corners {
        set scope [expr {$several ? [list -corner $corner] : {}}]
        foreach {match layer capacitance resistance} \
                [regexp -all -inline {set_layer_rc -layer (\S+) -capacitance (\S+) -resistance (\S+)} $text] {
            lassign [dict get $layer_rc $corner $layer] corner_resistance scale
            set_layer_rc {*}$scope -layer $layer -resistance $corner_resistance -capacitance [expr {$capacitance * $scale}]
        }
        set_wire_rc {*}$scope -signal -layer met2
        set_wire_rc {*}$scope -clock -layer met4
    }
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
}

# Supply pins of all cells, taps and buffers included
proc connect_supplies {} {
    global power_net ground_net
    add_global_connection -net $power_net -pin_pattern {^(VPWR|VPB|vccd1|VDD)$} -power
    add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB|vssd1|VSS)$} -ground
    global_connect
}

# Database and one line of figures for the stage
proc write_stage {name {timing 0}} {
    write_db $::build/$name.odb
    report_stage $name $timing
}

proc report_stage {name {timing 0}} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / 1e6}]
    set cells 0
    set taps 0
    set fillers 0
    set spares 0
    set spare_area 0.0
    set cell_area 0.0
    set tap_area 0.0
    set macro_area 0.0
    set filler_masters [concat $::decap_cells $::fill_cells]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getName] eq $::tap_cell} {
            incr taps
            set tap_area [expr {$tap_area + $area}]
        } elseif {[$master getName] in $filler_masters} {
            incr fillers
        } elseif {[string match spare* [$inst getName]]} {
            incr spares
            set spare_area [expr {$spare_area + $area}]
        } else {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set used [expr {$cell_area + $spare_area + $tap_area + $macro_area}]
    set line [format "%s %s: cells %d (%.0f um2), spares %d (%.0f um2), taps %d, macros %.0f um2, utilisation %.1f%%" \
        $::block_name $name $cells $cell_area $spares $spare_area $taps $macro_area [expr {100 * $used / $core_area}]]
    if {$fillers} {
        append line ", $fillers decap and fill cells"
    }
    if {$timing && [llength $::session_corners] == 1} {
        append line [format ", wns %.3f ns, tns %.3f ns" [worst_slack -max] [total_negative_slack -max]]
    } elseif {$timing} {
        foreach corner $::session_corners {
            append line [format ", %s setup wns %.3f tns %.3f hold wns %.3f tns %.3f" $corner \
                [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
                [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
        }
    }
    puts $line
    set report [open $::build/reports/$name.txt w]
    puts $report $line
    close $report
    if {$timing} {
        file delete $::build/reports/${name}_paths.txt
        foreach corner $::session_corners {
            set scope [expr {[llength $::session_corners] > 1 ? [list -corner $corner] : {}}]
            foreach side {max min} {
                report_checks -path_delay $side {*}[expr {[llength $scope] ? [list -scenes $corner] : {}}] \
                    -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 \
                    >> $::build/reports/${name}_paths.txt
            }
        }
    }
}

# Clock tree figures: skew at each corner, and the registers' clock arrivals
# report_clock_latency mixes the corners (earliest at the fast one, latest at the slow one), so arrivals
# are reported a corner at a time instead.
proc report_clock_tree {name} {
    file delete $::build/reports/$name.txt
    foreach corner $::session_corners {
        set scope [expr {[llength $::session_corners] > 1 ? [list -scenes $corner] : {}}]
        report_clock_skew -setup {*}$scope -digits 3 >> $::build/reports/$name.txt
    }
    report_clock_arrivals $name
}

# Pins along one die edge, a given number of the layer's tracks apart
proc place_pin_row {ports edge start tracks_apart layer} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set width [ord::dbu_to_microns [$tech_layer getWidth]]
    set depth [expr {max(4 * $width, 1.0)}]
    set tracks [$block findTrackGrid $tech_layer]
    if {$edge in {north south}} {
        lassign [$tracks getGridPatternX 0] origin count step
    } else {
        lassign [$tracks getGridPatternY 0] origin count step
    }
    set origin [ord::dbu_to_microns $origin]
    set step [ord::dbu_to_microns $step]
    set position [expr {$origin + round(($start - $origin) / $step) * $step}]
    set pitch [expr {$tracks_apart * $step}]
    foreach port $ports {
        set inset [expr {$depth / 2}]
        switch $edge {
            north { set location [list $position [expr {[ord::dbu_to_microns [$die yMax]] - $inset}]] }
            south { set location [list $position [expr {[ord::dbu_to_microns [$die yMin]] + $inset}]] }
            west  { set location [list [expr {[ord::dbu_to_microns [$die xMin]] + $inset}] $position] }
            east  { set location [list [expr {[ord::dbu_to_microns [$die xMax]] - $inset}] $position] }
        }
        if {$edge in {north south}} {
            set size [list $width $depth]
        } else {
            set size [list $depth $width]
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
    return $position
}

# Instances of a master, in name order
proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# Ports whose names match any of the patterns, in bus order
proc ports_matching {patterns} {
    set names {}
    foreach term [[ord::get_db_block] getBTerms] {
        set name [$term getName]
        if {[$term getSigType] in {POWER GROUND}} continue
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

# Supplies: every cell's supply pins on a net, and each net reaching the grid
# Before detailed placement only the grid, taps and macros can be judged on the grid (floorplanning).
proc check_supplies {{stage floorplanning}} {
    global power_net ground_net
    set loose {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend loose [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $loose]} {
        error "supplies: [llength $loose] supply pins on no net, first [lrange $loose 0 4]"
    }
    foreach net [list $power_net $ground_net] {
        if {$stage eq "floorplanning"} {
            check_power_grid -net $net -floorplanning
        } else {
            check_power_grid -net $net
        }
    }
    puts "supplies connected"
}

# Macros: inside the core, on the placement grid, apart from each other
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set site [expr {round($::site_width * [$block getDbUnitsPerMicron])}]
    set macros {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name leaves the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid || ([$box xMin] - [$core xMin]) % $site} {
            lappend faults "$name is off the site grid"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
        lappend macros $inst
    }
    if {[llength $faults]} {
        error "macros: [join $faults {; }]"
    }
    puts "macros legal: [llength $macros]"
}

# Global route as a congestion estimate, not kept
proc report_congestion {name} {
    utl::teeStringBegin
    global_route -allow_congestion -congestion_iterations 10 -verbose
    set log [utl::teeStringEnd]
    if {[regexp -line {^Total\s+\d+\s+\d+\s+(\S+)\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> usage overflow]} {
        set line "$::block_name $name: global route usage $usage, overflow $overflow"
    } else {
        set line "$::block_name $name: global route overflow not reported"
    }
    puts $line
    set report [open $::build/reports/$name.txt a]
    puts $report $line
    close $report
}

# Register clock arrivals at each corner: mean, earliest and latest, as sign-off measures them for the port
# budgets (the SDC's at_mean_arrival), with the latest register named
proc report_clock_arrivals {name} {
    set lines {}
    dict for {clock pins} [::clock_arrival::latencies] {
        set by_corner {}
        dict for {pin corners} $pins {
            dict for {corner time} $corners {
                dict lappend by_corner $corner [list $time [sta::get_full_name $pin]]
            }
        }
        dict for {corner times} $by_corner {
            set sorted [lsort -real -index 0 $times]
            set values [lmap item $times {lindex $item 0}]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            lassign [lindex $sorted 0] earliest
            lassign [lindex $sorted end] latest latest_pin
            lappend lines [format "%s %s %s: %d registers, mean %.3f ns, earliest %.3f, latest %.3f (%s)" \
                $::block_name $clock $corner [llength $values] [expr {$mean * 1e9}] [expr {$earliest * 1e9}] \
                [expr {$latest * 1e9}] $latest_pin]
        }
    }
    set report [open $::build/reports/$name.txt a]
    foreach line $lines {
        puts $line
        puts $report $line
    }
    close $report
}

# The buffer that a port has of its own: the only load of an input port's net, or the driver of an output
# port's net, when that is a buffer. Empty when the port has none.
proc port_buffer {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        return ""
    }
    set inst [[lindex $iterms 0] getInst]
    if {![string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]]} {
        return ""
    }
    return $inst
}

# Every port buffer goes to the core's edge beside its pin, before legalisation, so that the wire from the
# pin to the buffer is short and the buffer drives the wire into the block. Placement pulls a buffer towards
# its loads instead, and a far buffer leaves a long port net that only antenna diodes protect.
proc place_port_buffers {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set moved 0
    set farthest 0.0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set inst [port_buffer $bterm]
        if {$inst eq ""} continue
        set pin [$bterm getBBox]
        set master [$inst getMaster]
        set width [$master getWidth]
        set height [$master getHeight]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2 - $height / 2}]
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
        lassign [$inst getLocation] old_x old_y
        set distance [ord::dbu_to_microns [expr {abs($x - $old_x) + abs($y - $old_y)}]]
        set farthest [expr {max($farthest, $distance)}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr moved
    }
    puts [format "port buffers: %d placed beside their pins, the farthest moved %.1f um" $moved $farthest]
}

# A buffer of the given master, placed at (x, y) and named name, that takes the loads (iterms) off net onto
# a new net of its own. Returns the buffer.
proc insert_repeater {master name net loads x y} {
    set block [ord::get_db_block]
    set cell [[ord::get_db] findMaster $master]
    set buffer [odb::dbInst_create $block $cell $name]
    set out [odb::dbNet_create $block ${name}_net]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $out
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# A spot for a cell of the given master beside a macro's pin at (x, y): rows rows outside the macro's halo,
# across the macro's edge nearest the pin. On the pin itself the room cleared for the cell lay inside the halo,
# and legalisation took it 190 um away.
proc beside_macro_pin {macro master x y {rows 2}} {
    set box [$macro getBBox]
    set cell [[ord::get_db] findMaster $master]
    set gap [ord::microns_to_dbu [expr {$::macro_halo + $rows * $::row_height}]]
    set edges [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap - [$cell getWidth]}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap - [$cell getHeight]}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
    return [lrange [lindex [lsort -integer -index 0 $edges] 0] 1 2]
}

# Partition input buffers
# Every input pin of a partition but its clock gets a buffer of its own beside it, since its view's gate area
# of 0.06 leaves no long wire into it mendable by diodes. Neighbouring pins' buffers take turns over
# pin_buffer_rows rows three apart: in one row, with the diodes on their inputs, they overflowed global
# routing above the pins. After timing repair, a pin whose driver is no such buffer within pin_buffer_reach um
# gets a new one. Returns how many were added.
proc buffer_partition_inputs {} {
    set block [ord::get_db_block]
    set reach [ord::microns_to_dbu $::pin_buffer_reach]
    set added 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::partition} continue

        # Pins without a buffer of their own, along the edge
        set pins {}
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getName] in $::partition_clock_pins} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && [llength [$net getITerms]] == 2} {
                set buffer [$driver getInst]
                set buffer_box [$buffer getBBox]
                set distance [expr {abs(([$buffer_box xMin] + [$buffer_box xMax]) / 2 - $x)
                    + abs(([$buffer_box yMin] + [$buffer_box yMax]) / 2 - $y)}]
                if {[[$buffer getMaster] getType] eq "CORE" && [string match *buf* [[$buffer getMaster] getName]]
                        && $distance <= $reach} continue
            }
            lappend pins [list $x $y $iterm]
        }

        set turn 0
        foreach pin [lsort -integer -index 1 [lsort -integer -index 0 $pins]] {
            lassign $pin x y iterm
            set name [regsub -all {[^A-Za-z0-9_]} "[$inst getName]_[[$iterm getMTerm] getName]" _]_buffer
            while {[$block findInst $name] ne "NULL"} {
                append name _
            }
            set rows [expr {2 + 3 * ($turn % $::pin_buffer_rows)}]
            incr turn
            lassign [beside_macro_pin $inst $::port_buffer_cell $x $y $rows] x y
            insert_repeater $::port_buffer_cell $name [$iterm getNet] [list $iterm] $x $y
            incr added
        }
    }
    puts "partition inputs: $added buffers added beside their pins"
    return $added
}

# Macro output capture registers
# The register that an output of the given macros drives alone goes to a row just outside the macro's halo,
# beside its pin, and is fixed there for global placement, so that the pin's wire stays a few microns long.
# Left to the placer, these registers follow their fan-out, up to 300 um away, and the macro pins drove that
# wire at their capacitance limit. Bits alternate between the first two free rows, which leaves room between
# the registers for taps and for the buffers on their outputs, and each gets the room of its strongest
# drive. Returns the registers.
proc place_macro_captures {masters} {
    set block [ord::get_db_block]
    set halo [ord::microns_to_dbu $::macro_halo]
    set site [ord::microns_to_dbu $::site_width]
    set occupied {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }

    set registers {}
    set farthest 0.0
    foreach macro [$block getInsts] {
        if {[[$macro getMaster] getName] ni $masters} continue
        set box [$macro getBBox]
        set index 0
        foreach iterm [$macro getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set loads [lmap other [[$iterm getNet] getITerms] {expr {$other eq $iterm ? [continue] : $other}}]
            set register [[lindex $loads 0] getInst]
            if {[llength $loads] != 1 || ![[$register getMaster] isSequential]} {
                error "captures: [$macro getName]/[[$iterm getMTerm] getName] drives [llength $loads] loads, not one register"
            }
            lassign [$iterm getAvgXY] ok pin_x pin_y
            if {abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax])} {
                set rows [capture_rows $block [expr {[$box yMin] - $halo}] below $pin_x]
            } else {
                set rows [capture_rows $block [expr {[$box yMax] + $halo}] above $pin_x]
            }
            set row [lindex $rows [expr {$index % 2}]]
            incr index
            set row_box [$row getBBox]
            set width [widest_drive [$register getMaster]]
            set y [$row_box yMin]
            set taken [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]
            set x [free_site $taken $row_box [expr {$pin_x - $width / 2}] $width $site]
            if {$x eq ""} {
                error "captures: no room in [$row getName] for [$register getName]"
            }
            dict lappend occupied $y [list $x [expr {$x + $width}]]
            $register setOrient [$row getOrient]
            $register setLocation $x $y
            $register setPlacementStatus FIRM
            set farthest [expr {max($farthest, [ord::dbu_to_microns [expr {abs($x + $width / 2 - $pin_x) + abs($y - $pin_y)}]])}]
            lappend registers $register
        }
    }
    puts [format "captures: %d registers fixed beside their macro pins, the farthest %.1f um from its pin" \
        [llength $registers] $farthest]
    return $registers
}

# Width of the widest drive strength of a cell
proc widest_drive {master} {
    regsub {_[0-9]+$} [$master getName] {} stem
    set width [$master getWidth]
    foreach library [[ord::get_db] getLibs] {
        foreach other [$library getMasters] {
            if {[regexp "^${stem}_\\d+\$" [$other getName]]} {
                set width [expr {max($width, [$other getWidth])}]
            }
        }
    }
    return $width
}

# The two rows nearest the edge at y on the given side that reach x
proc capture_rows {block edge side x} {
    set found {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x > [$box xMax]} continue
        if {$side eq "above" && [$box yMin] >= $edge} {
            lappend found [list [expr {[$box yMin] - $edge}] $row]
        } elseif {$side eq "below" && [$box yMax] <= $edge} {
            lappend found [list [expr {$edge - [$box yMax]}] $row]
        }
    }
    set rows [lmap pair [lrange [lsort -integer -index 0 $found] 0 1] {lindex $pair 1}]
    if {[llength $rows] < 2} {
        error "captures: fewer than two rows $side [ord::dbu_to_microns $edge] um at x [ord::dbu_to_microns $x] um"
    }
    return $rows
}

# The site nearest want in the row box where width fits between the taken intervals; empty if none
proc free_site {taken row_box want width site} {
    set origin [$row_box xMin]
    set start [expr {$origin + round(double($want - $origin) / $site) * $site}]
    for {set step 0} {$step < 200} {incr step} {
        foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
            if {$x < $origin || $x + $width > [$row_box xMax]} continue
            set clear 1
            foreach interval $taken {
                lassign $interval low high
                if {$x < $high && $x + $width > $low} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                return $x
            }
        }
    }
    return ""
}
# Partition outputs at their budgets
# The top's STA reads the partitions' timing views, whose clock-to-output arcs give what the partition does
# today, not what its SDC allows: a top path that leaves a partition early can take more than its share of
# the period, or less than its hold share, and still meet timing, and flat-timing then fails the partition's
# budget. The repair sessions call this after the constraints and parasitics: each partition output arc gets
# the latest (max) and earliest (min) time that the partition's SDC allows its output, counted from the mean
# register arrival inside. That mean is the one flat-timing counts from: midway between the early and late
# clock arrival at the partition's clock pin, plus the partition's own mean insertion from its budget file.
# The partitions' delay arcs are not derated in these sessions, so that the time set is the time used.
proc budget_partition_outputs {} {
    if {![info exists ::partition_budgets]} {
        return
    }
    set block [ord::get_db_block]
    set instances {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::partition} {
            lappend instances [$inst getName]
        }
    }
    if {![llength $instances]} {
        error "budget_partition_outputs: no instance of $::partition"
    }
    foreach name $instances {
        set_timing_derate -early -cell_delay 1.0 [get_cells $name]
        set_timing_derate -late -cell_delay 1.0 [get_cells $name]
    }
    sta::worst_slack_cmd max
    set set 0
    foreach corner $::session_corners {
        set file [dict get $::partition_budgets $corner]
        if {![file exists $file]} {
            error "budget_partition_outputs: $file is missing"
        }
        set channel [open $file]
        set budget [join [lsearch -all -inline -not [split [read $channel] \n] "#*"] " "]
        close $channel
        if {[dict get $budget corner] ne $corner} {
            error "budget_partition_outputs: $file is for [dict get $budget corner], not $corner"
        }
        set inside [dict get $budget mean_arrival]
        set scene [expr {[llength $::session_corners] > 1 ? [sta::find_scene $corner] : [sta::cmd_scene]}]
        foreach name $instances {
            # Early and late clock arrival at the partition's clock pin at this corner
            set clock_vertex [lindex [[sta::find_pin $name/[dict get $budget clock_pin]] vertices] 0]
            set times {}
            foreach side {min max} {
                dict for {key time} [::clock_arrival::edges $clock_vertex rise $side] {
                    lassign $key clock key_corner edge
                    if {$edge eq "rise" && ([llength $::session_corners] == 1 || $key_corner eq $corner)} {
                        dict set times $side $time
                    }
                }
            }
            if {[dict size $times] != 2} {
                error "budget_partition_outputs: no clock arrival at $name/[dict get $budget clock_pin] at $corner"
            }
            set early [expr {1e9 * [dict get $times min]}]
            set late [expr {1e9 * [dict get $times max]}]
            set mean [expr {($early + $late) / 2 + $inside}]
            dict for {port shares} [dict get $budget outputs] {
                lassign $shares max_share min_share
                set pin [sta::find_pin $name/$port]
                if {$pin eq "NULL" || $pin eq ""} {
                    error "budget_partition_outputs: $name/$port is not in the netlist"
                }
                set edges [[lindex [$pin vertices] 0] in_edge_iterator]
                set found 0
                while {[$edges has_next]} {
                    set edge [$edges next]
                    if {[$edge role] ne "Reg Clk to Q"} continue
                    foreach arc [$edge timing_arcs] {
                        sta::set_arc_delay $edge $arc $scene max [expr {1e-9 * ($mean + $max_share - $late)}]
                        sta::set_arc_delay $edge $arc $scene min [expr {1e-9 * ($mean + $min_share - $early)}]
                    }
                    incr found
                }
                $edges finish
                if {$found != 1} {
                    error "budget_partition_outputs: $name/$port has $found clock-to-output arcs, not one"
                }
                incr set
            }
        }
    }
    sta::worst_slack_cmd max
    puts [format "budget_partition_outputs: %d output arcs of %d partitions at their budgets at %s" $set \
        [llength $instances] [join $::session_corners {, }]]
    return $set
}
