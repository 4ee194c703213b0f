# Floorplan and scan targets on a placed database: BLOCK=correlator DB=build/correlator/3_place.odb openroad -exit scripts/check_floorplan.tcl

set block_name [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : ""}]
set db_file [expr {[info exists ::env(DB)] ? $::env(DB) : "build/$block_name/3_place.odb"}]
set failures 0

proc result {item ok text} {
    puts [format "%-4s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
    if {!$ok} {
        incr ::failures
    }
}

# Targets of the specification
set targets {
    correlator {utilisation 0.50 top_layer met4 supply_layer met4}
    sync_bank  {utilisation 0.46 top_layer met5 supply_layer met5}
}
set utilisation_band 0.04
set routable_utilisation 0.68
set chain_limit 2000
set channel_limit 30.0
set items {utilisation keepouts pins macros layers scan}

# Inputs
set missing {}
if {![dict exists $targets $block_name]} {
    lappend missing "block '$block_name' has no targets"
} elseif {![file exists flow/$block_name/setup.tcl]} {
    lappend missing "flow/$block_name/setup.tcl is missing"
}
if {![file exists $db_file]} {
    lappend missing "$db_file is missing"
}
if {[llength $missing]} {
    foreach item $items {
        result $item 0 "not checked: [join $missing {, }]"
    }
    exit 1
}
if {![info exists ::env(BUILD_DIR)]} {
    set ::env(BUILD_DIR) build/$block_name
}
source flow/lib/kit.tcl
source flow/$block_name/setup.tcl
read_db $db_file
set target [dict get $targets $block_name]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
    return [ord::dbu_to_microns $value]
}
proc layer_number {name} {
    return [[$::tech findLayer $name] getRoutingLevel]
}

set macros {}
set partitions {}
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    lappend macros $inst
    switch -glob [$master getName] {
        correlator { lappend partitions $inst }
        sky130_sram_* { lappend srams $inst }
    }
}
proc by_x {a b} {
    return [expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}]
}
set partitions [lsort -command by_x $partitions]

# Utilisation
# The target is the starting utilisation, held before the clock tree. Once the tree, repair buffers, decap
# and fill are in, the figure without decap and fill is reported against the routability limit instead.
set cell_area 0.0
set tree_built 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in [concat $decap_cells $fill_cells]} continue
    if {[string match clkbuf_* [$inst getName]]} {
        set tree_built 1
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilisation [expr {$cell_area / ([um [$core dx]] * [um [$core dy]])}]
set goal [dict get $target utilisation]
# A level whose floorplan sets the outline as numbers has no utilisation setting; its outline was derived
# from the target, and the measured figure alone is judged.
if {[info exists target_utilisation]} {
    set flow_setting [format "flow setting %.0f%%" [expr {100 * $target_utilisation}]]
} else {
    set target_utilisation $goal
    set flow_setting "outline fixed in the floorplan"
}
if {$tree_built} {
    result utilisation [expr {$utilisation <= $routable_utilisation && $target_utilisation == $goal}] \
        [format "%.1f%% of the core after the clock tree and repair, limit %.0f%%; target %.0f%% before the tree" \
            [expr {100 * $utilisation}] [expr {100 * $routable_utilisation}] [expr {100 * $goal}]]
} else {
    result utilisation [expr {abs($utilisation - $goal) <= $utilisation_band && $target_utilisation == $goal}] \
        [format "%.1f%% of the core, target %.0f%% +- %.0f, %s" \
            [expr {100 * $utilisation}] [expr {100 * $goal}] [expr {100 * $utilisation_band}] $flow_setting]
}

# Keep-outs
# Every channel between neighbouring macros needs a placement blockage, and every partition a met5
# routing blockage that leaves it to the top's power straps.
if {![llength $macros]} {
    result keepouts 1 "no macros, none needed"
} else {
    set faults {}
    set channels 0
    foreach a $macros {
        foreach b $macros {
            if {$a eq $b} continue
            set box_a [$a getBBox]
            set box_b [$b getBBox]
            set gap [expr {[$box_b xMin] - [$box_a xMax]}]
            set shared [expr {min([$box_a yMax], [$box_b yMax]) - max([$box_a yMin], [$box_b yMin])}]
            if {$gap <= 0 || $shared <= 0 || [um $gap] > 100.0} continue
            incr channels
            set x [expr {([$box_a xMax] + [$box_b xMin]) / 2}]
            set y [expr {(max([$box_a yMin], [$box_b yMin]) + min([$box_a yMax], [$box_b yMax])) / 2}]
            set covered 0
            foreach blockage [$block getBlockages] {
                set box [$blockage getBBox]
                if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
                    set covered 1
                }
            }
            if {!$covered} {
                lappend faults "channel [$a getName] | [$b getName] open"
            }
        }
    }
    foreach partition $partitions {
        set covered 0
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[[$box getTechLayer] getName] eq "met5" && [$box xMin] <= [[$partition getBBox] xMin] && [$box xMax] >= [[$partition getBBox] xMax]
                && [$box yMin] <= [[$partition getBBox] yMin] && [$box yMax] >= [[$partition getBBox] yMax]} {
                set covered 1
            }
        }
        if {!$covered} {
            lappend faults "no met5 blockage over [$partition getName]"
        }
    }
    result keepouts [expr {![llength $faults]}] \
        [expr {[llength $faults] ? [join $faults {; }] : "$channels macro channels blocked, [llength $partitions] partitions keep met5 for power"}]
}

# Pins
# Each port must lie on its edge, in the part of the edge that the bus plan gives it.
set die_width [um [$die dx]]
set die_height [um [$die dy]]
if {$block_name eq "correlator"} {
    set rules {
        {res_* core_clk rst_n smp_* cfg_* scan_*} north 0.0 1.0
    }
} else {
    set rules {
        {smp_* lock_*} south 0.0 0.2
        {rwd_*} north 0.8 1.0
        {s_axi_* irq core_clk reg_clk core_rst_n reg_rst_n scan_*} west 0.0 1.0
    }
}
set faults {}
set placed 0
set spans {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set rule ""
    foreach {patterns edge from to} $rules {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set rule [list $edge $from $to]
                set group $pattern
            }
        }
    }
    if {$rule eq ""} {
        lappend faults "$name has no edge"
        continue
    }
    lassign $rule edge from to
    set pins [$term getBPins]
    if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
        lappend faults "$name unplaced"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    switch $edge {
        north { set on_edge [expr {[$box yMax] == [$die yMax]}]; set along [expr {$x / $die_width}] }
        south { set on_edge [expr {[$box yMin] == [$die yMin]}]; set along [expr {$x / $die_width}] }
        west  { set on_edge [expr {[$box xMin] == [$die xMin]}]; set along [expr {$y / $die_height}] }
    }
    if {!$on_edge || $along < $from || $along > $to} {
        lappend faults [format "%s at (%.1f, %.1f) is off its %s edge span" $name $x $y $edge]
        continue
    }
    if {[layer_number [[$box getTechLayer] getName]] > [layer_number [dict get $target top_layer]]} {
        lappend faults "$name is above [dict get $target top_layer]"
    }
    incr placed
    dict lappend spans $group $x
}
# West to east along the partition's north edge
if {$block_name eq "correlator"} {
    set order {res_* core_clk rst_n smp_* cfg_* scan_*}
    set previous ""
    foreach group $order {
        if {![dict exists $spans $group]} {
            lappend faults "no port matches $group"
            continue
        }
        set xs [dict get $spans $group]
        if {$previous ne "" && [tcl::mathfunc::min {*}$xs] < [tcl::mathfunc::max {*}[dict get $spans $previous]]} {
            lappend faults "$group is not east of $previous"
        }
        set previous $group
    }
}
result pins [expr {![llength $faults]}] \
    [expr {[llength $faults] ? "[llength $faults] faults: [join [lrange $faults 0 4] {; }]" : "$placed ports on their edges and spans"}]

# Macros
# Bottom-row SRAMs are mirrored (MX) and top-row ones upright (R0), so that every port-0 pin faces the
# middle channel. Partitions sit on the south edge, numbered west to east, with narrow channels.
if {![llength $macros]} {
    result macros 1 "no macros"
} else {
    set faults {}
    if {[llength $srams] != 4} {
        lappend faults "[llength $srams] SRAMs, not 4"
    } else {
        set levels [lsort -integer [lmap sram $srams {[$sram getBBox] yMin}]]
        set split [expr {([lindex $levels 1] + [lindex $levels 2]) / 2}]
        foreach sram $srams {
            set bottom [expr {[[$sram getBBox] yMin] < $split}]
            set want [expr {$bottom ? "MX" : "R0"}]
            if {[$sram getOrient] ne $want} {
                lappend faults "[$sram getName] is [$sram getOrient], not $want"
            }
            set pin [[$sram findITerm {din0[0]}] getBBox]
            set centre [expr {([[$sram getBBox] yMin] + [[$sram getBBox] yMax]) / 2}]
            if {$bottom != ([$pin yMin] > $centre)} {
                lappend faults "[$sram getName] port 0 faces away from the middle channel"
            }
        }
    }
    if {[llength $partitions] != 4} {
        lappend faults "[llength $partitions] partitions, not 4"
    }
    set index 0
    set previous ""
    foreach partition $partitions {
        if {![string match "*u_correlator_$index" [$partition getName]]} {
            lappend faults "[$partition getName] is partition $index from the west"
        }
        if {[[$partition getBBox] yMin] != [$core yMin]} {
            lappend faults "[$partition getName] is off the south edge of the core"
        }
        if {$previous ne ""} {
            set channel [um [expr {[[$partition getBBox] xMin] - [[$previous getBBox] xMax]}]]
            if {$channel > $channel_limit} {
                lappend faults "channel of $channel um west of [$partition getName]"
            }
        }
        set previous $partition
        incr index
    }
    result macros [expr {![llength $faults]}] \
        [expr {[llength $faults] ? [join $faults {; }] : "[llength $srams] SRAMs facing the middle channel, [llength $partitions] partitions in order"}]
}

# Routing layers
set faults {}
set top_layer [dict get $target top_layer]
set supply_layer [dict get $target supply_layer]
if {$max_routing_layer ne $top_layer} {
    lappend faults "flow routes up to $max_routing_layer, not $top_layer"
}
set highest 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
        }
    }
}
if {$highest != [layer_number $supply_layer]} {
    lappend faults "supply grid reaches routing level $highest, not $supply_layer"
}
# Signal wires are read with the wire decoder, which tracks the layer through vias; each segment between two
# points on met5 is held clear of the partitions.
set signal_wires 0
set decoder [odb::new_dbWireDecoder]
set top_level [layer_number $top_layer]
set decoded [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
    $::odb::dbWireDecoder_VWIRE $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT \
    $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    set previous ""
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode ni $decoded} continue
        set layer [$decoder getLayer]
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
            set previous ""
            incr signal_wires
        }
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
            lappend faults "[$net getName] routed on [$layer getName]"
        }
        if {$opcode ni [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} continue
        set point [lrange [$decoder getPoint] 0 1]
        if {[$layer getName] eq "met5" && $previous ne ""} {
            lassign $previous x1 y1
            lassign $point x2 y2
            foreach partition $partitions {
                set box [$partition getBBox]
                if {min($x1, $x2) < [$box xMax] && [$box xMin] < max($x1, $x2) && min($y1, $y2) < [$box yMax] && [$box yMin] < max($y1, $y2)} {
                    lappend faults "[$net getName] on met5 over [$partition getName]"
                }
            }
        }
        set previous $point
    }
}
result layers [expr {![llength $faults]}] \
    [expr {[llength $faults] ? [join [lrange $faults 0 4] {; }] : "signals up to $top_layer ($signal_wires wire paths), supply grid up to $supply_layer"}]

# Scan
# Every flop must be a scan flop with its enable on scan_en. Once stitched, each chain is traced from its
# scan input through buffers, delay cells and lockup latches to its scan output; a partition on the way
# passes from its scan_in pin to the scan_out pin of the same index. Before stitching only the counts are held.
source flow/lib/scan.tcl
proc is_buffer {inst} {
    return [regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf|dlybuf)\w*$} [[$inst getMaster] getName]]
}
proc buffer_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}
proc net_source_port {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![is_buffer $driver]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}
# The next chain element after a net: {flop INST}, {latch INST}, {macro ITERM} or {port NAME}
proc chain_step {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {[[$inst getMaster] getName] eq $::lockup_latch && $pin eq "D"} {
                lappend found [list latch $inst]
            } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
                lappend found [list macro $iterm]
            } elseif {[is_buffer $inst]} {
                lappend nets [buffer_output $inst]
            }
        }
    }
    return $found
}
set plain 0
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__e?df} $master]} {
        incr plain
    } elseif {[regexp {^sky130_fd_sc_hd__se?df} $master]} {
        lappend flops $inst
    }
}
set faults {}
if {$plain} {
    lappend faults "$plain flops without scan"
}
set stitched 0
set enables {}
foreach inst $flops {
    if {[[$inst findITerm SCD] getNet] ne "NULL"} {
        incr stitched
    }
    set net [[$inst findITerm SCE] getNet]
    if {![dict exists $enables $net]} {
        dict set enables $net [net_source_port $net]
    }
    if {[dict get $enables $net] ne "scan_en"} {
        lappend faults "[$inst getName] has its scan enable off scan_en"
    }
}
set in_ports [lsort -dictionary [lmap term [$block getBTerms] {expr {[string match scan_in* [$term getName]] ? [$term getName] : [continue]}}]]
set out_ports [lsort -dictionary [lmap term [$block getBTerms] {expr {[string match scan_out* [$term getName]] ? [$term getName] : [continue]}}]]
if {[llength $in_ports] != [llength $out_ports]} {
    lappend faults "[llength $in_ports] scan inputs against [llength $out_ports] scan outputs"
}
set partition_chains 0
if {[llength $partitions]} {
    set partition_chains [llength [lsearch -all -glob [lmap mterm [[[lindex $partitions 0] getMaster] getMTerms] {$mterm getName}] scan_in*]]
}
set own_chains [expr {[llength $in_ports] - [llength $partitions] * $partition_chains}]
if {[llength $partitions] && $own_chains != 2} {
    lappend faults "[llength $in_ports] scan chains, not 4 x $partition_chains for the partitions and 2 of the top's own"
}
if {[llength $flops] > $chain_limit * $own_chains} {
    lappend faults "[llength $flops] flops in $own_chains chains is over $chain_limit a chain"
}
set lengths {}
if {$stitched == 0} {
    set summary "[llength $flops] scan flops for $own_chains chains of at most $chain_limit, not stitched yet"
} else {
    set visited {}
    set latches 0
    foreach in_port $in_ports out_port $out_ports {
        set net [[$block findBTerm $in_port] getNet]
        set count 0
        set previous ""
        set ended ""
        while {$ended eq ""} {
            set next [chain_step $net]
            if {[llength $next] != 1} {
                set ended "branches into [llength $next] after $count flops"
                break
            }
            lassign [lindex $next 0] kind object
            switch $kind {
                port {
                    set ended [expr {$object eq $out_port ? "ok" : "ends on $object"}]
                }
                flop {
                    if {[dict exists $visited $object]} {
                        set ended "loops at [$object getName]"
                        break
                    }
                    dict set visited $object 1
                    set clock [clock_root [[$object findITerm CLK] getNet]]
                    if {$previous ne "" && $clock ne $previous} {
                        lappend faults "$in_port changes clock at [$object getName] without a lockup latch"
                    }
                    set previous $clock
                    incr count
                    set net [[$object findITerm Q] getNet]
                }
                latch {
                    incr latches
                    set previous ""
                    set net [[$object findITerm Q] getNet]
                }
                macro {
                    set index [string map {scan_in scan_out} [[$object getMTerm] getName]]
                    set previous ""
                    set net [[[$object getInst] findITerm $index] getNet]
                }
            }
        }
        if {$ended ne "ok"} {
            lappend faults "$in_port $ended"
        }
        if {$count > $chain_limit} {
            lappend faults "$in_port holds $count flops"
        }
        if {$count} {
            lappend lengths $count
        }
    }
    if {[dict size $visited] != [llength $flops]} {
        lappend faults "[expr {[llength $flops] - [dict size $visited]}] scan flops on no chain"
    }
    set summary "[llength $flops] flops in [llength $lengths] chains of [join $lengths {, }], $latches lockup latches"
    if {[llength $partitions]} {
        append summary ", [expr {[llength $in_ports] - $own_chains}] more through the partitions"
    }
}
result scan [expr {![llength $faults]}] [expr {[llength $faults] ? [join [lrange $faults 0 4] {; }] : $summary}]

exit [expr {$failures ? 1 : 0}]
