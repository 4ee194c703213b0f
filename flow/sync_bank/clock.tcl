# Top clock trees
# core_clk runs from its west pin on a trunk of buffers along the middle of the bus band, with a station for
# the west region, one above each partition and one at the SRAM block. Each station drives a tap, whose
# registers get a tree of their own, and its partition's clock pin through a buffer of its own. The taps are
# then delayed to the latest of them, and so is reg_clk, which stays in the west region. Each partition pin
# is delayed until the partition's registers, at the clock tree latency of its timing view, meet the same
# arrival.
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set partitions [instances_of $partition]
set srams [instances_of $sram]

# SRAM clock pins
# They leave the net until the tree is built and then join its nearest leaf, because the tree builder would
# put them on a macro tree of their own and clock them about 1.5 ns before the registers.
set sram_pins {}
foreach inst $srams {
    foreach pin {clk0 clk1} {
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        lappend sram_pins $iterm
    }
}

# Stations, west to east
set band_y [expr {([[[lindex $partitions 0] getBBox] yMax] + [$core yMax]) / 2}]
set first_box [[lindex $partitions 0] getBBox]
set last_box [[lindex $partitions end] getBBox]
set channel [ord::microns_to_dbu $partition_channel]
set stations [list west [expr {([$core xMin] + [$first_box xMin]) / 2}] [$core xMin] [$first_box xMin]]
foreach inst $partitions {
    set box [$inst getBBox]
    lappend stations [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {[$box xMin] - $channel / 2}] [expr {[$box xMax] + $channel / 2}]
}
set sram_west [tcl::mathfunc::min {*}[lmap inst $srams {[$inst getBBox] xMin}]]
lappend stations srams [expr {$sram_west - [ord::microns_to_dbu $sram_station_inset]}] \
    [expr {[$last_box xMax] + $channel / 2}] [$core xMax]

# Entry buffers
# Each clock pin gets a buffer right beside it, so that its port net stays short. A long one drew 20 antenna
# diodes on reg_clk, whose load then gave the pin a 1.9 ns slew.
# Each new net is named apart from its driver, since a SPEF name map with one name for both mixes them up.
proc entry_buffer {port} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $port] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_root_buffer] clock_entry_$port]
    set net [odb::dbNet_create $block clock_entry_${port}_out]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $net
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    $buffer setLocation [expr {[[$block getCoreArea] xMin]}] [$box yMin]
    $buffer setPlacementStatus PLACED
    return $net
}

# Trunk and taps
set clock_source [entry_buffer core_clk]
set sinks [lmap iterm [$clock_source getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set trunk_master [$db findMaster $clock_root_buffer]
set source $clock_source
set tap_nets {}
set tap_of {}
foreach {name x west east} $stations {
    set trunk [odb::dbInst_create $block $trunk_master clock_trunk_$name]
    [$trunk findITerm A] connect $source
    set source [odb::dbNet_create $block clock_trunk_${name}_out]
    [$trunk findITerm X] connect $source
    $trunk setLocation $x $band_y
    $trunk setPlacementStatus PLACED

    set tap [odb::dbInst_create $block $trunk_master clock_tap_$name]
    [$tap findITerm A] connect $source
    set tap_net [odb::dbNet_create $block clock_tap_${name}_out]
    [$tap findITerm X] connect $tap_net
    $tap setLocation $x [expr {$band_y - [ord::microns_to_dbu $row_height]}]
    $tap setPlacementStatus PLACED
    lappend tap_nets $tap_net

    # Registers by x, and the partition clock pin on the trunk itself
    foreach iterm $sinks {
        set inst [$iterm getInst]
        set box [$inst getBBox]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$centre < $west || $centre >= $east} continue
        $iterm disconnect
        if {[[$inst getMaster] isBlock]} {
            set pin_buffer [odb::dbInst_create $block [$db findMaster $sram_clock_buffer] clock_pin_$name]
            [$pin_buffer findITerm A] connect $source
            set pin_net [odb::dbNet_create $block clock_pin_${name}_out]
            [$pin_buffer findITerm X] connect $pin_net
            $iterm connect $pin_net
            $pin_buffer setLocation $x [expr {$band_y - 2 * [ord::microns_to_dbu $row_height]}]
            $pin_buffer setPlacementStatus PLACED
        } else {
            $iterm connect $tap_net
            dict set tap_of [$inst getName] $name
        }
    }
}
foreach iterm $sinks {
    if {[$iterm getNet] eq $clock_source} {
        error "clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] lies on no station"
    }
}

# reg_clk's registers hang on a tap behind its entry buffer. The tree builder moves the driver of each net
# that it builds on towards the net's registers, and without the tap it took the entry buffer 950 um from
# the pin, where the port net's wire gave 1.49 ns of slew at ss.
set register_entry [entry_buffer reg_clk]
set register_tap [odb::dbInst_create $block $trunk_master clock_tap_reg_clk]
set register_clock [odb::dbNet_create $block clock_tap_reg_clk_out]
foreach iterm [$register_entry getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $register_clock
        dict set tap_of [[$iterm getInst] getName] reg_clk
    }
}
[$register_tap findITerm A] connect $register_entry
[$register_tap findITerm X] connect $register_clock
lassign [[$block findInst clock_entry_reg_clk] getLocation] entry_x entry_y
$register_tap setLocation [expr {$entry_x + [[[$block findInst clock_entry_reg_clk] getMaster] getWidth]}] $entry_y
$register_tap setPlacementStatus PLACED

# Lone sinks
# A register or latch further than lone_sink_limit um from every other sink of its tap (its own spare group
# aside) leaves the tap while the tree is built, and gets a chain of buffers of its own afterwards. The
# builder would stretch a leaf and the levels above it across the gap, and the ECO's splits of those nets
# then delay every register under them. Spare groups in the channels beside the partitions and scan lockup
# latches are such sinks.
set lone_sink_limit 250.0
proc sink_group {inst} {
    if {[regexp {^(spare\d+)_} [$inst getName] -> group]} {
        return $group
    }
    return [$inst getName]
}
set lone_sinks {}
set limit [ord::microns_to_dbu $lone_sink_limit]
foreach net [concat $tap_nets [list $register_clock]] {
    set points {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] ok x y
        lappend points [list $iterm [sink_group [$iterm getInst]] $x $y]
    }
    foreach point $points {
        lassign $point iterm group x y
        set alone 1
        foreach other $points {
            lassign $other other_iterm other_group other_x other_y
            if {$other_group ne $group && abs($other_x - $x) + abs($other_y - $y) <= $limit} {
                set alone 0
                break
            }
        }
        if {$alone} {
            dict lappend lone_sinks [$net getName] $group $iterm
        }
    }
}
dict for {root members} $lone_sinks {
    foreach {group iterm} $members {
        $iterm disconnect
        set tap_of [dict remove $tap_of [[$iterm getInst] getName]]
    }
}

# The tree's nets get no wider rule: with one, incremental global routing on a tap's root net stopped with
# a heap underflow (GRT-0183) during repair.
clock_tree_synthesis -clk_nets [concat [lmap net $tap_nets {$net getName}] [$register_clock getName]] \
    -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable -repair_clock_nets -apply_ndr none

# SRAM clock pins
# Each pin gets a chain of buffers of its own from the SRAM station, one buffer every sram_clock_hop um and
# the last beside the pin. A chain runs from the station's trunk buffer along the middle of the channel on
# the pin's side of its SRAM row, then up the column gap or down to the pin, so that no buffer lands in
# the SRAM or in the rows beside its outputs, which the capture registers hold. The tree builder moves the
# tap itself towards its registers, so the chains take the trunk's place as their start. The chain keeps
# its wire off the register tree's nets: joined to the nearest leaf's parent net instead, a pin 1,000 um
# from the nearest leaf slowed that net's 13 leaves to 1.6 ns. The balance below delays each chain to the
# registers' arrival. The chains start ahead of the tap, since the tap's own delay stages would otherwise
# delay them too, and the balance would chase them.
set sram_clock_hop 250.0
set sram_tap_net [[[$block findInst clock_tap_srams] findITerm A] getNet]
lassign [[$block findInst clock_trunk_srams] getLocation] station_x station_y
set hop [ord::microns_to_dbu $sram_clock_hop]
set gap [ord::microns_to_dbu $sram_column_gap]

set sram_boxes [lmap inst $srams {$inst getBBox}]
set lowest [tcl::mathfunc::min {*}[lmap box $sram_boxes {$box yMin}]]
set highest [tcl::mathfunc::max {*}[lmap box $sram_boxes {$box yMax}]]
set low_row_top [tcl::mathfunc::min {*}[lmap box $sram_boxes {$box yMax}]]
set high_row_bottom [tcl::mathfunc::max {*}[lmap box $sram_boxes {$box yMin}]]
set channels [list [expr {([$core yMin] + $lowest) / 2}] [expr {($low_row_top + $high_row_bottom) / 2}] \
    [expr {($highest + [$core yMax]) / 2}]]

proc nearest_channel {y {side ""}} {
    set best ""
    foreach channel $::channels {
        if {($side eq "above" && $channel < $y) || ($side eq "below" && $channel > $y)} continue
        if {$best eq "" || abs($channel - $y) < abs($best - $y)} {
            set best $channel
        }
    }
    return $best
}

proc point_along {points distance} {
    foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
        if {$x1 eq ""} break
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance <= $length && $length > 0} {
            set fraction [expr {double($distance) / $length}]
            return [list [expr {round($x0 + ($x1 - $x0) * $fraction)}] [expr {round($y0 + ($y1 - $y0) * $fraction)}]]
        }
        set distance [expr {$distance - $length}]
    }
    return [lrange $points end-1 end]
}

set ::sram_heads {}
foreach iterm $sram_pins {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set macro [[$iterm getInst] getBBox]
    set edges [list [expr {$x - [$macro xMin]}] west [expr {[$macro xMax] - $x}] east \
        [expr {$y - [$macro yMin]}] bottom [expr {[$macro yMax] - $y}] top]
    set side [lindex [lsort -integer -stride 2 -index 0 $edges] 1]
    switch $side {
        west   { set approach_x [expr {$x - $gap / 2}]; set channel [nearest_channel $y] }
        east   { set approach_x [expr {$x + $gap / 2}]; set channel [nearest_channel $y] }
        bottom { set approach_x $x; set channel [nearest_channel $y below] }
        top    { set approach_x $x; set channel [nearest_channel $y above] }
    }
    if {$side eq "west" && abs($approach_x - $station_x) < $gap} {
        set path [list $station_x $station_y $station_x $y $x $y]
    } else {
        set path [list $station_x $station_y $station_x $channel $approach_x $channel $approach_x $y $x $y]
    }
    set length 0
    foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
        if {$x1 ne ""} {
            set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
        }
    }
    set repeaters [expr {max(0, int(ceil(double($length) / $hop)) - 1)}]
    set name [string map {/ _} clock_leaf_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]]
    set source $sram_tap_net
    set head ""
    for {set index 1} {$index <= $repeaters + 1} {incr index} {
        if {$index > $repeaters} {
            set buffer_name $name
            lassign [list $x $y] at_x at_y
        } else {
            set buffer_name ${name}_hop$index
            lassign [point_along $path [expr {$index * $hop}]] at_x at_y
        }
        set buffer [odb::dbInst_create $block [$db findMaster $sram_clock_buffer] $buffer_name]
        [$buffer findITerm A] connect $source
        if {$head eq ""} {
            set head [$buffer findITerm A]
        }
        set source [odb::dbNet_create $block ${buffer_name}_out]
        [$buffer findITerm X] connect $source
        $buffer setLocation $at_x $at_y
        $buffer setPlacementStatus PLACED
    }
    $iterm connect $source
    dict set ::sram_heads sram_[[$iterm getInst] getName]/[[$iterm getMTerm] getName] $head
    puts [format "clock: %s/%s on a chain of %d buffers, %.0f um from the SRAM station by the %s edge" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] [expr {$repeaters + 1}] [ord::dbu_to_microns $length] $side]
}

# Chains to the lone sinks
# Each group's chain starts ahead of its tap, beside the station's trunk buffer (for reg_clk, beside the entry
# buffer), and has a buffer every lone_sink_hop um. Of the two L-shaped paths, it takes the one with fewer
# buffers inside a macro or its halo. The balance below delays each chain to the registers' arrival, because
# every scan flop is a port register (scan_en) and must stay near the mean.
set lone_sink_hop [ord::microns_to_dbu 250.0]
set halo [ord::microns_to_dbu $macro_halo]
set macro_boxes [lmap inst [concat $partitions $srams] {
    set box [$inst getBBox]
    list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}]
proc in_macros {points} {
    set count 0
    foreach {x y} $points {
        foreach box $::macro_boxes {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                incr count
                break
            }
        }
    }
    return $count
}
set ::lone_heads {}
dict for {root members} $lone_sinks {
    if {$root eq [$register_clock getName]} {
        set clock reg_clk
        set start_net $register_entry
        set start [$block findInst clock_entry_reg_clk]
    } else {
        regexp {^clock_tap_(.+)_out$} $root -> station
        set clock core_clk
        set start_net [[[$block findInst clock_tap_$station] findITerm A] getNet]
        set start [$block findInst clock_trunk_$station]
    }
    lassign [$start getLocation] start_x start_y
    set groups {}
    foreach {group iterm} $members {
        dict lappend groups $group $iterm
    }
    dict for {group iterms} $groups {
        set xs [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]
        set ys [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        set length [expr {abs($x - $start_x) + abs($y - $start_y)}]
        set points {}
        foreach corner [list [list $x $start_y] [list $start_x $y]] {
            set path [list $start_x $start_y {*}$corner $x $y]
            set candidate {}
            for {set distance 0} {$distance < $length} {incr distance $lone_sink_hop} {
                lappend candidate {*}[point_along $path $distance]
            }
            lappend candidate $x $y
            if {![llength $points] || [in_macros $candidate] < [in_macros $points]} {
                set points $candidate
            }
        }
        set name clock_lone_$group
        set source $start_net
        set index 0
        set head ""
        foreach {at_x at_y} $points {
            set buffer [odb::dbInst_create $block [$db findMaster $sram_clock_buffer] ${name}_[incr index]]
            [$buffer findITerm A] connect $source
            if {$head eq ""} {
                set head [$buffer findITerm A]
            }
            set source [odb::dbNet_create $block ${name}_${index}_out]
            [$buffer findITerm X] connect $source
            $buffer setLocation $at_x $at_y
            $buffer setPlacementStatus PLACED
        }
        foreach iterm $iterms {
            $iterm connect $source
        }
        dict set ::lone_heads lone_$group [list $head $clock [lmap iterm $iterms {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
        }]]
        puts [format "clock: %s (%d sinks) on a chain of %d buffers from %s, %.0f um" $group [llength $iterms] \
            $index [$start getName] [ord::dbu_to_microns $length]]
    }
}

# Balance
# Each tap's registers, and each partition's registers at its view's clock tree latency, are brought to the
# latest mean arrival at the slow corner by clock buffers ahead of the tap or pin buffer (for reg_clk, ahead
# of its root). This goes in rounds, since each stage's delay depends on its load.
# The arrivals are measured on global routes, with each layer's capacitance from the kit's calibre rules
# (three times minimum spacing) in place of the platform's. The platform's figures suit dense routing: on the
# band's long trunk nets they gave 0.24 pF where extraction found 0.15, and the balance made on them left the
# east taps 0.6 ns early once routed.
proc calibre_capacitance {corner} {
    set file [open [extraction_rules $corner]]
    set text [read $file]
    close $file
    foreach {match level rows} [regexp -all -inline {Metal (\d) OVER 0\s+DIST count \d+ width \S+\s+([^E]*)END DIST} $text] {
        lassign [lindex [split [string trim $rows] \n] 3] spacing coupling fringe
        set layer [[[ord::get_db_tech] findRoutingLayer $level] getName]
        set_layer_rc -corner $corner -layer $layer \
            -resistance [lindex [dict get $::layer_rc $corner $layer] 0] -capacitance [expr {2 * $coupling + $fringe}]
    }
}
set ::clock_tree_built 1
read_constraints func
proc measure_on_routes {} {
    detailed_placement
    foreach corner $::session_corners {
        calibre_capacitance $corner
    }
    foreach {layer adjustment} $::route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -allow_congestion
    estimate_parasitics -global_routing
}
measure_on_routes
proc view_latency {corner} {
    set file [open [lsearch -inline [dict get $::macro_liberty $corner] *$::partition*]]
    set text [read $file]
    close $file
    set values {}
    foreach side {min max} {
        set pattern [string map [list SIDE $side] {SIDE_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}]
        if {![regexp $pattern $text -> value]} {
            error "clock: the partition's view at $corner has no ${side}_clock_tree_path"
        }
        lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}
proc arrivals {tap_of partitions corner} {
    set sums {}
    dict for {clock pins} [::clock_arrival::latencies] {
        dict for {pin corners} $pins {
            set name [sta::get_full_name [$pin instance]]
            if {![dict exists $tap_of $name] || ![dict exists $corners $corner]} continue
            dict lappend sums [dict get $tap_of $name] [dict get $corners $corner]
        }
    }
    set means [dict map {tap times} $sums {expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e9}}]
    set latency [view_latency $corner]
    foreach inst $partitions {
        set vertex [lindex [[sta::find_pin [$inst getName]/core_clk] vertices] 0]
        set pin [dict get [::clock_arrival::at_vertex $vertex rise] core_clk $corner]
        dict set means pin_[$inst getName] [expr {$pin * 1e9 + $latency}]
    }
    foreach key [dict keys $::sram_heads] {
        set vertex [lindex [[sta::find_pin [string range $key 5 end]] vertices] 0]
        set pin [dict get [::clock_arrival::at_vertex $vertex rise] core_clk $corner]
        dict set means $key [expr {$pin * 1e9}]
    }
    dict for {key chain} $::lone_heads {
        lassign $chain head clock pins
        set times [lmap pin $pins {
            set vertex [lindex [[sta::find_pin $pin] vertices] 0]
            dict get [::clock_arrival::at_vertex $vertex rise] $clock $corner
        }]
        dict set means $key [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e9}]
    }
    return $means
}
for {set round 0} {$round < 3} {incr round} {
    set means [arrivals $tap_of $partitions $slow_corner]
    set target [tcl::mathfunc::max {*}[dict values $means]]
    set added 0
    dict for {tap mean} $means {
        set stages [expr {int(round(($target - $mean) / $clock_delay_stage_ns))}]
        if {$stages <= 0} continue
        if {$tap eq "reg_clk"} {
            set head [lindex [lmap iterm [$register_clock getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
        } elseif {[string match pin_* $tap]} {
            set head [[$block findInst clock_$tap] findITerm A]
        } elseif {[string match sram_* $tap]} {
            set head [dict get $::sram_heads $tap]
        } elseif {[string match lone_* $tap]} {
            set head [lindex [dict get $::lone_heads $tap] 0]
        } else {
            set head [[$block findInst clock_tap_$tap] findITerm A]
        }
        set box [[$head getInst] getBBox]
        set x [ord::dbu_to_microns [$box xMin]]
        set y [ord::dbu_to_microns [$box yMin]]
        for {set stage 0} {$stage < $stages} {incr stage} {
            set name clock_delay_[string map {/ _} $tap]_[incr ::clock_delay_count]
            insert_buffer -buffer_cell $clock_delay_buffer -net [[$head getNet] getName] \
                -load_pins [list [[$head getInst] getName]/[[$head getMTerm] getName]] \
                -location [list $x $y] -buffer_name $name -net_name ${name}_out
        }
        incr added $stages
    }
    puts "clock: balance round $round, target [format %.3f $target] ns, $added delay stages added"
    if {!$added} break
    measure_on_routes
}

# Arrivals by tap and at each partition's registers
foreach corner $session_corners {
    dict for {tap mean} [arrivals $tap_of $partitions $corner] {
        puts [format "clock: %s %s mean arrival %.3f ns" $corner $tap $mean]
    }
    foreach iterm $sram_pins {
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set vertex [lindex [[sta::find_pin $name] vertices] 0]
        set pin [dict get [::clock_arrival::at_vertex $vertex rise] core_clk $corner]
        puts [format "clock: %s %s arrival %.3f ns" $corner $name [expr {$pin * 1e9}]]
    }
}

# The platform's wire figures again for repair
set_routing_rc
