# Spare cell groups for metal-only ECOs

# Centre of an instance in dbu
proc spare_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Where a cell will stand: its centre, or for a cell that global placement left over a macro, the nearest
# point past the macro's edge and halo, where legalisation moves it. Leaving such cells out, as the first
# spare placement did, let an inverter of u_history_ram_3 that global placement had left at the SRAM's corner
# end 492 um from its nearest group in run clean-signoff-23, over the reach of 400 um.
proc spare_point {inst macros} {
    lassign [spare_centre $inst] x y
    set gap [ord::microns_to_dbu [expr {([info exists ::macro_halo] ? $::macro_halo : 0) + $::row_height}]]
    foreach box $macros {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set moves [lsort -integer -index 0 [list [list [expr {$x - $x0}] [expr {$x0 - $gap}] $y] \
            [list [expr {$x1 - $x}] [expr {$x1 + $gap}] $y] [list [expr {$y - $y0}] $x [expr {$y0 - $gap}]] \
            [list [expr {$y1 - $y}] $x [expr {$y1 + $gap}]]]]
        return [lrange [lindex $moves 0] 1 2]
    }
    return [list $x $y]
}

# The macros' outlines, {x0 y0 x1 y1} in dbu
proc spare_macro_boxes {} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

# Cells of a unit: instances whose name, or registers whose output net's name, matches one of its patterns
proc spare_unit_cells {instance_patterns net_patterns} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        if {[string match spare* [$inst getName]]} continue
        set match 0
        foreach pattern $instance_patterns {
            if {[regexp $pattern [$inst getName]]} {
                set match 1
                break
            }
        }
        if {!$match && [llength $net_patterns] && [$master isSequential]} {
            set q [$inst findITerm Q]
            if {$q ne "NULL" && [$q getNet] ne "NULL"} {
                foreach pattern $net_patterns {
                    if {[regexp $pattern [[$q getNet] getName]]} {
                        set match 1
                        break
                    }
                }
            }
        }
        if {$match} {
            lappend found $inst
        }
    }
    return $found
}

# Areas where no group may stand, as {x0 y0 x1 y1} in dbu: the rows along the core's edges that hold the port
# buffers, every macro with its halo and the rows beside it (the SRAMs' capture registers, the diodes and
# buffers at the partitions' pins), placement blockages, and the lines along which the SRAM clock chains run
# (channel middles, the SRAM station's column and the column gaps).
proc spare_keepouts {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set edge [ord::microns_to_dbu $::spare_edge_clearance]
    set boxes [list \
        [list [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $edge}]] \
        [list [$core xMin] [expr {[$core yMax] - $edge}] [$core xMax] [$core yMax]] \
        [list [$core xMin] [$core yMin] [expr {[$core xMin] + $edge}] [$core yMax]] \
        [list [expr {[$core xMax] - $edge}] [$core yMin] [$core xMax] [$core yMax]]]

    set halo [ord::microns_to_dbu [expr {[info exists ::macro_halo] ? $::macro_halo : 0}]]
    set rows [ord::microns_to_dbu [expr {$::spare_capture_rows * $::row_height}]]
    set srams {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $halo - $rows}] [expr {[$box yMin] - $halo - $rows}] \
            [expr {[$box xMax] + $halo + $rows}] [expr {[$box yMax] + $halo + $rows}]]
        if {[[$inst getMaster] getName] in $::capture_macros} {
            lappend srams $box
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    if {[llength $srams]} {
        set clear [ord::microns_to_dbu $::spare_chain_clearance]
        set west [tcl::mathfunc::min {*}[lmap box $srams {$box xMin}]]
        set east [tcl::mathfunc::max {*}[lmap box $srams {$box xMax}]]
        set lowest [tcl::mathfunc::min {*}[lmap box $srams {$box yMin}]]
        set highest [tcl::mathfunc::max {*}[lmap box $srams {$box yMax}]]
        set low_top [tcl::mathfunc::min {*}[lmap box $srams {$box yMax}]]
        set high_bottom [tcl::mathfunc::max {*}[lmap box $srams {$box yMin}]]
        set station [expr {$west - [ord::microns_to_dbu $::sram_station_inset]}]
        foreach y [list [expr {([$core yMin] + $lowest) / 2}] [expr {($low_top + $high_bottom) / 2}] \
                [expr {($highest + [$core yMax]) / 2}]] {
            lappend boxes [list [expr {$station - $clear}] [expr {$y - $clear}] $east [expr {$y + $clear}]]
        }
        lappend boxes [list [expr {$station - $clear}] [$core yMin] [expr {$station + $clear}] [$core yMax]]
        set lefts [lsort -integer -unique [lmap box $srams {$box xMin}]]
        set rights [lsort -integer -unique [lmap box $srams {$box xMax}]]
        foreach right $rights {
            foreach left $lefts {
                if {$left > $right} {
                    set middle [expr {($left + $right) / 2}]
                    lappend boxes [list [expr {$middle - $clear}] [$core yMin] [expr {$middle + $clear}] [$core yMax]]
                    break
                }
            }
        }
    }
    return $boxes
}

proc spare_kept_out {x y boxes} {
    set core [[ord::get_db_block] getCoreArea]
    if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
        return 1
    }
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# The point nearest to x y (Manhattan, on a grid of a row's height) that stands in the core and outside the
# keep-outs, searched in rings of growing distance, since beside a macro's corner the nearest free point can lie
# off the axes and diagonals.
proc spare_free_point {x y boxes} {
    set step [ord::microns_to_dbu $::row_height]
    if {![spare_kept_out $x $y $boxes]} {
        return [list $x $y]
    }
    for {set distance 1} {$distance < 1000} {incr distance} {
        for {set dx [expr {-$distance}]} {$dx <= $distance} {incr dx} {
            set rest [expr {$distance - abs($dx)}]
            foreach dy [expr {$rest ? [list [expr {-$rest}] $rest] : 0}] {
                set px [expr {$x + $dx * $step}]
                set py [expr {$y + $dy * $step}]
                if {![spare_kept_out $px $py $boxes]} {
                    return [list $px $py]
                }
            }
        }
    }
    error "spares: no free point near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um"
}

# Clusters of points {x y inst} whose every point lies within reach (dbu, Manhattan) of the cluster's median,
# by halving the longer side at the median
proc spare_clusters {points reach} {
    set n [llength $points]
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    set x [lindex $xs [expr {$n / 2}]]
    set y [lindex $ys [expr {$n / 2}]]
    set worst 0
    foreach point $points {
        lassign $point px py
        set worst [expr {max($worst, abs($px - $x) + abs($py - $y))}]
    }
    if {$worst <= $reach || $n < 2} {
        return [list [list $x $y $points]]
    }
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    return [concat [spare_clusters [lrange $sorted 0 [expr {$n / 2 - 1}]] $reach] \
        [spare_clusters [lrange $sorted [expr {$n / 2}] end] $reach]]
}

# Clusters from the squares of a diagonal lattice, a grid of pitch 2 x reach in the rotated coordinates x + y
# and x - y, at the offset that leaves fewest. Each square's points lie within reach of its centre; the group
# goes to their median instead, which stays on the cells where a square is mostly empty or over a macro.
proc spare_lattice {points reach} {
    set core [[ord::get_db_block] getCoreArea]
    set pitch [expr {2 * $reach}]
    set best {}
    foreach shift_u {0 0.25 0.5 0.75} {
        foreach shift_v {0 0.25 0.5 0.75} {
            set origin_u [expr {[$core xMin] + [$core yMin] - $shift_u * $pitch}]
            set origin_v [expr {[$core xMin] - [$core yMax] - $shift_v * $pitch}]
            set taken {}
            foreach point $points {
                lassign $point x y
                set i [expr {int(floor(double($x + $y - $origin_u) / $pitch))}]
                set j [expr {int(floor(double($x - $y - $origin_v) / $pitch))}]
                dict lappend taken "$i $j" $point
            }
            if {[llength $best] && [dict size $taken] >= [llength $best]} continue
            set best {}
            dict for {key members} $taken {
                set xs [lsort -integer [lmap member $members {lindex $member 0}]]
                set ys [lsort -integer [lmap member $members {lindex $member 1}]]
                set middle [expr {[llength $members] / 2}]
                lappend best [list [lindex $xs $middle] [lindex $ys $middle] $members]
            }
        }
    }
    return $best
}

# Clusters around the points that reach most of the others, taken one by one until every point is in one: the
# points that the lattice's groups left out are few and scattered
proc spare_greedy {points reach boxes} {
    set clusters {}
    while {[llength $points]} {
        set best ""
        foreach candidate $points {
            lassign $candidate cx cy
            if {[spare_kept_out $cx $cy $boxes]} continue
            set count 0
            foreach point $points {
                lassign $point px py
                if {abs($px - $cx) + abs($py - $cy) <= $reach} {
                    incr count
                }
            }
            if {$best eq "" || $count > [lindex $best 0]} {
                set best [list $count $cx $cy]
            }
        }
        if {$best eq ""} {
            lassign [lindex $points 0] cx cy
        } else {
            lassign $best count cx cy
        }
        set members {}
        set rest {}
        foreach point $points {
            lassign $point px py
            if {abs($px - $cx) + abs($py - $cy) <= $reach} {
                lappend members $point
            } else {
                lappend rest $point
            }
        }
        if {![llength $members]} {
            set members [list [lindex $points 0]]
            set rest [lrange $points 1 end]
        }
        lappend clusters [list $cx $cy $members]
        set points $rest
    }
    return $clusters
}

# The cell of the cluster nearest its median that stands outside the keep-outs, so that a group never starts
# inside a macro, where the medians of an L-shaped cluster can fall (global placement leaves a few cells over
# macros too); the median itself when every cell is kept out
proc spare_anchor {x y members boxes} {
    set best ""
    foreach member $members {
        lassign $member px py
        if {[spare_kept_out $px $py $boxes]} continue
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $px $py]
        }
    }
    if {$best eq ""} {
        return [list $x $y]
    }
    return [lrange $best 1 2]
}

proc spare_distance {point sites} {
    lassign $point x y
    set best ""
    foreach site $sites {
        lassign $site sx sy
        set distance [expr {abs($x - $sx) + abs($y - $sy)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

# One group at a point: every signal input on the tie's LO, the flops' resets on its HI, and the flops on the
# given clock and scan enable nets, with their SCD left to scan stitching
proc spare_group {index x y clock enable} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set prefix [format spare%02d $index]
    set tie [odb::dbInst_create $block [$db findMaster $::tie_cell] ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_lo]
    set high [odb::dbNet_create $block ${prefix}_hi]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high
    set cells [list $tie]
    set counts {}
    foreach {cell count} $::spare_mix {
        set master [$db findMaster sky130_fd_sc_hd__$cell]
        if {$master eq "NULL"} {
            error "spares: no cell $cell"
        }
        for {set copy 0} {$copy < $count} {incr copy} {
            dict incr counts $cell
            set inst [odb::dbInst_create $block $master ${prefix}_${cell}_[dict get $counts $cell]]
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
                set pin [$inst findITerm [$mterm getName]]
                switch [$mterm getName] {
                    CLK     { $pin connect $clock }
                    SCE     { $pin connect $enable }
                    SCD     {}
                    RESET_B { $pin connect $high }
                    default { $pin connect $low }
                }
            }
            if {[$master isSequential]} {
                [$inst findITerm Q] connect [odb::dbNet_create $block [$inst getName]_q]
            }
            lappend cells $inst
        }
    }
    foreach inst $cells {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    return $cells
}

# The gates, tie cells and tie nets are held against repair. The flops stay free, since the tree builder stops
# on a dont_touch sink (ODB-0370). global_connect leaves out dont_touch cells, so the groups get their supplies
# first.
proc spare_dont_touch {} {
    connect_supplies
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare* [$inst getName]] && ![[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[regexp {^spare\d+_(lo|hi)$} [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
}

# The scan flop nearest to a point among the given cells, or among all the block's when they hold none; with a
# clock named, only flops on that clock root count
proc spare_reference {x y cells {clock ""}} {
    foreach candidates [list $cells [scan_flops]] {
        set best ""
        foreach inst $candidates {
            if {[$inst findITerm SCE] eq "NULL"} continue
            if {$clock ne "" && [[clock_root [[$inst findITerm CLK] getNet]] getName] ne $clock} continue
            lassign [spare_centre $inst] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $inst]
            }
        }
        if {$best ne ""} {
            return [lindex $best 1]
        }
    }
    error "spares: no scan flop to take a clock from"
}

# Groups that reach every one of the points, first on a lattice, then by clusters for what keep-outs left
proc spare_cover {points reach keepouts lattice} {
    set groups {}
    for {set pass 0} {$pass < 4} {incr pass} {
        set sites [lmap group $groups {lrange $group 0 1}]
        set open [lmap point $points {
            set distance [spare_distance $point $sites]
            expr {$distance ne "" && $distance <= $reach ? [continue] : $point}
        }]
        if {![llength $open]} break
        set clusters [expr {$lattice && !$pass ? [spare_lattice $open $reach] : [spare_greedy $open $reach $keepouts]}]
        foreach cluster $clusters {
            lassign $cluster x y members
            lassign [spare_free_point {*}[spare_anchor $x $y $members $keepouts] $keepouts] px py
            lappend groups [list $px $py [lmap member $members {lindex $member 2}]]
        }
    }
    return $groups
}

# Share of points within reach of one of the sites
proc spare_covered {points sites reach} {
    set near 0
    foreach point $points {
        set distance [spare_distance $point $sites]
        if {$distance ne "" && $distance <= $reach} {
            incr near
        }
    }
    return [expr {double($near) / [llength $points]}]
}

# Groups for spare_units. A control unit is split into parts that each lie within spare_control_reach of their
# median, and its largest parts get groups, at their cell nearest the median, until spare_control_cover of its
# cells lie that near one. Then every
# unit's cells that no group reaches within spare_reach are covered together on the lattice; those groups' flops
# are on spare_clock, so that any unit can use them for a stage of its own.
proc insert_spares {} {
    set keepouts [spare_keepouts]
    set index 0
    set sites {}
    set everything {}
    set unit_points {}
    set control_reach [ord::microns_to_dbu $::spare_control_reach]
    set macros [spare_macro_boxes]
    foreach unit $::spare_units {
        lassign $unit name kind instance_patterns net_patterns
        set cells [spare_unit_cells $instance_patterns $net_patterns]
        if {![llength $cells]} {
            error "spares: unit $name has no cells"
        }
        set points [lmap inst $cells {concat [spare_point $inst $macros] $inst}]
        dict set unit_points $name $points
        lappend everything {*}$points
        if {$kind ne "control"} continue
        set parts [lsort -integer -decreasing -command {apply {{a b} {expr {[llength [lindex $a 2]] - [llength [lindex $b 2]]}}}} \
            [spare_clusters $points $control_reach]]
        foreach part $parts {
            if {[spare_covered $points $sites $control_reach] >= $::spare_control_cover} break
            lassign $part x y members
            if {[spare_covered $members $sites $control_reach] >= 0.5} continue
            lassign [spare_free_point {*}[spare_anchor $x $y $members $keepouts] $keepouts] x y
            set reference [spare_reference $x $y [lmap member $members {lindex $member 2}]]
            spare_group [incr index] $x $y [clock_root [[$reference findITerm CLK] getNet]] [[$reference findITerm SCE] getNet]
            lappend sites [list $x $y]
        }
    }

    set reach [ord::microns_to_dbu $::spare_reach]
    set open [lmap point $everything {
        set distance [spare_distance $point $sites]
        expr {$distance ne "" && $distance <= $reach ? [continue] : $point}
    }]
    foreach group [spare_cover $open $reach $keepouts 1] {
        lassign $group x y members
        set reference [spare_reference $x $y $members $::spare_clock]
        spare_group [incr index] $x $y [clock_root [[$reference findITerm CLK] getNet]] [[$reference findITerm SCE] getNet]
        lappend sites [list $x $y]
    }
    spare_dont_touch

    # Reach of every unit: its farthest cell, and for control units the share within the control reach
    foreach unit $::spare_units {
        lassign $unit name kind
        set points [dict get $unit_points $name]
        set worst [ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap point $points {spare_distance $point $sites}]]]
        set share [spare_covered $points $sites $control_reach]
        puts [format "spares: %s (%s), %d cells, the farthest %.0f um from a group, %.0f%% within %.0f um" \
            $name $kind [llength $points] $worst [expr {100 * $share}] $::spare_control_reach]
        if {$worst > $::spare_reach} {
            error "spares: a cell of $name is $worst um from the nearest group"
        }
        if {$kind eq "control" && $share < $::spare_control_cover} {
            error "spares: only [format %.0f [expr {100 * $share}]]% of $name lies within $::spare_control_reach um of a group"
        }
    }
    set size 1
    foreach {cell count} $::spare_mix {
        incr size $count
    }
    puts "spares: $index groups of $size cells"
    return $index
}
