# Spare groups of a routed level: each group whole and held, and a table of them for the ECO
# BLOCK=sync_bank DB=build/sync_bank/7_eco.odb TABLE=build/checks/spares/sync_bank.rst openroad -no_init -exit scripts/spare_check.tcl

source flow/lib/kit.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/lib/spares.tcl

set failures 0
proc result {item ok text} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $item $text"
    if {!$ok} {
        incr ::failures
    }
}

if {![file exists $::env(DB)]} {
    result database 0 "$::env(DB) is missing"
    exit 1
}
read_lef $tech_lef
read_lef $cell_lef
foreach file $macro_lef {
    read_lef $file
}
read_db $::env(DB)
set block [ord::get_db_block]

# Groups by name
set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare\d+)_} [$inst getName] -> group]} {
        dict lappend groups $group $inst
    }
}
if {![dict size $groups]} {
    result groups 0 "no spare cells in $::env(DB)"
    exit 1
}

# Units by their gates and registers
# Taps, decap, fill and diodes are no unit's, and buffers and delay cells are left out, since a fix changes gates
# and registers, and repair adds buffers after the groups are placed.
set skipped {^sky130_fd_sc_hd__(tapvpwrvgnd|decap|fill|diode|buf|clkbuf|bufbuf|dlygate|dlymetal|clkdlybuf)_}
set unit_points {}
foreach unit $spare_units {
    lassign $unit name kind instance_patterns net_patterns
    set cells [lmap inst [spare_unit_cells $instance_patterns $net_patterns] {
        expr {[regexp $skipped [[$inst getMaster] getName]] ? [continue] : $inst}
    }]
    if {![llength $cells]} {
        result unit/$name 0 "no cells match the unit"
        continue
    }
    dict set unit_points $name [lmap inst $cells {spare_centre $inst}]
}

# Each group: the mix, every input held, gates held by dont_touch, flops clocked and on a chain
# Timing repair may size a spare flop, which is free, so cells count by function, not by drive.
set expected [dict create conb 1]
foreach {cell count} $spare_mix {
    dict incr expected [regsub {_\d+$} $cell {}] $count
}
set rows {}
set total 0
set area 0.0
foreach group [lsort [dict keys $groups]] {
    set cells [dict get $groups $group]
    set problems {}
    set counts {}
    set xs {}
    set ys {}
    set clocks {}
    foreach inst $cells {
        set master [$inst getMaster]
        regsub {^sky130_fd_sc_hd__} [$master getName] {} cell
        dict incr counts [regsub {_\d+$} $cell {}]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
        lassign [spare_centre $inst] x y
        lappend xs $x
        lappend ys $y
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
            lappend problems "[$inst getName] is not placed"
        }
        if {![$master isSequential] && ![$inst isDoNotTouch]} {
            lappend problems "[$inst getName] is not dont_touch"
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            set name [expr {$net eq "NULL" ? "" : [$net getName]}]
            switch $pin {
                CLK {
                    if {$name eq "" || [llength [$net getITerms]] < 2} {
                        lappend problems "[$inst getName]/CLK is not clocked"
                    } else {
                        lappend clocks $name
                    }
                }
                SCD {
                    set driver ""
                    if {$net ne "NULL"} {
                        foreach other [$net getITerms] {
                            if {[$other isOutputSignal]} {
                                set driver $other
                            }
                        }
                    }
                    if {$driver eq "" || [[[$driver getInst] getMaster] getName] eq $tie_cell} {
                        lappend problems "[$inst getName]/SCD is on no chain"
                    }
                }
                SCE {
                    if {$name eq ""} {
                        lappend problems "[$inst getName]/SCE is not connected"
                    }
                }
                RESET_B {
                    if {$name ne "${group}_hi"} {
                        lappend problems "[$inst getName]/RESET_B is on $name, not ${group}_hi"
                    }
                }
                default {
                    if {$name ne "${group}_lo"} {
                        lappend problems "[$inst getName]/$pin is on '$name', not ${group}_lo"
                    }
                }
            }
        }
    }
    if {$counts ne "" && [lsort -stride 2 $counts] ne [lsort -stride 2 $expected]} {
        lappend problems "holds [lsort -stride 2 $counts], not [lsort -stride 2 $expected]"
    }
    incr total [llength $cells]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set spread 0
    foreach cx $xs cy $ys {
        set spread [expr {max($spread, abs($cx - $x) + abs($cy - $y))}]
    }

    # Nearest unit by its cells
    set nearest ""
    dict for {name points} $unit_points {
        foreach point $points {
            lassign $point ux uy
            set distance [expr {abs($ux - $x) + abs($uy - $y)}]
            if {$nearest eq "" || $distance < [lindex $nearest 1]} {
                set nearest [list $name $distance]
            }
        }
    }
    set text [format "%d cells at %.1f %.1f um, within %.1f um, nearest unit %s" [llength $cells] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns $spread] [lindex $nearest 0]]
    if {[llength $problems]} {
        append text ": [join [lrange $problems 0 2] {, }]"
    }
    result group/$group [expr {![llength $problems]}] $text
    lappend rows [list $group [llength $cells] [format %.1f [ord::dbu_to_microns $x]] [format %.1f [ord::dbu_to_microns $y]] \
        [format %.1f [ord::dbu_to_microns $spread]] [lindex $nearest 0] [format %.0f [ord::dbu_to_microns [lindex $nearest 1]]] \
        [join [lsort -unique $clocks] " "]]
}
puts [format "NOTE %s: %d groups, %d spare cells, %.0f um2" $::env(BLOCK) [dict size $groups] $total $area]

# Reach of every unit's gates and registers from the groups as placed
# Legalisation moves cells a few microns after the groups are set, which the tolerance allows for.
set tolerance 10.0
set unit_rows {}
set group_sites [lmap row $rows {list [ord::microns_to_dbu [lindex $row 2]] [ord::microns_to_dbu [lindex $row 3]]}]
foreach unit $spare_units {
    lassign $unit name kind
    if {![dict exists $unit_points $name]} continue
    set points [dict get $unit_points $name]
    set distances [lmap point $points {ord::dbu_to_microns [spare_distance $point $group_sites]}]
    set worst [tcl::mathfunc::max {*}$distances]
    set near [llength [lmap distance $distances {expr {$distance <= $spare_control_reach + $tolerance ? 1 : [continue]}}]]
    set share [expr {double($near) / [llength $distances]}]
    set ok [expr {$worst <= $spare_reach + $tolerance && ($kind ne "control" || $share >= $spare_control_cover)}]
    set near_groups 0
    foreach site $group_sites {
        if {[ord::dbu_to_microns [spare_distance $site [lmap point $points {lrange $point 0 1}]]] <= $spare_control_reach} {
            incr near_groups
        }
    }
    set spare_flops 0
    foreach {cell count} $spare_mix {
        if {[string match sdf* $cell]} {
            incr spare_flops $count
        }
    }
    lappend unit_rows [list $name $kind [llength $points] $near_groups [expr {$near_groups * $spare_flops}] [format %.0f $worst] \
        [format %.0f [expr {100 * $share}]]]
    result reach/$name $ok [format "%s unit, %d cells, the farthest %.0f um from a group (reach %.0f), %.0f%% within %.0f um%s" \
        $kind [llength $points] $worst $spare_reach [expr {100 * $share}] $spare_control_reach \
        [expr {$kind eq "control" ? [format " (at least %.0f%%)" [expr {100 * $spare_control_cover}]] : ""}]]
}

# Tables for the integration notes
proc write_table {file headings rows} {
    set widths [lmap heading $headings {string length $heading}]
    foreach row $rows {
        set widths [lmap width $widths field $row {expr {max($width, [string length $field])}}]
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    puts $file $rule
    puts $file [string trimright [join [lmap field $headings width $widths {format %-${width}s $field}] "  "]]
    puts $file $rule
    foreach row $rows {
        puts $file [string trimright [join [lmap field $row width $widths {format %-${width}s $field}] "  "]]
    }
    puts $file $rule
}
if {[info exists ::env(TABLE)]} {
    file mkdir [file dirname $::env(TABLE)]
    set file [open $::env(TABLE) w]
    set run [expr {[info exists ::env(RUN_NAME)] && $::env(RUN_NAME) ne "" ? ", run $::env(RUN_NAME)" : ""}]
    puts $file ".. Generated by scripts/spare_check.tcl (make spare-table) from [file tail $::env(DB)] of $::env(BLOCK)$run."
    puts $file ""
    write_table $file {Group Cells {x (um)} {y (um)} {Spread (um)} {Nearest unit} {To its nearest cell (um)} {Flop clock net}} $rows
    puts $file ""
    puts $file [format "Units, with the groups within %.0f um of any of their cells and the farthest cell from a group:" $spare_control_reach]
    puts $file ""
    write_table $file [list Unit Kind Cells Groups {Spare flops} {Farthest cell (um)} [format "Cells within %.0f um (%%)" $spare_control_reach]] $unit_rows
    close $file
}
exit [expr {$failures ? 1 : 0}]
