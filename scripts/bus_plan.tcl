# Bus plan as built: STEP=timing traces the buses in sta at one mode and corner, STEP=layout measures their wires
# in openroad and writes the plan's table. Run by make bus-plan.

set out $::env(OUT)

if {$::env(STEP) eq "timing"} {
    source scripts/flat_design.tcl
    set mode $::env(MODE)
    set item $mode/$corner

    # Inputs
    foreach variable {ODB TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF SRAM_LIBERTY} {
        if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
            stop inputs/$item "$variable [expr {[info exists ::env($variable)] ? "$::env($variable) is missing" : "is not set"}]"
        }
    }
    foreach variable {TOP_NETLIST TOP_SPEF} {
        if {[file mtime $::env($variable)] < [file mtime $::env(ODB)]} {
            stop inputs/$item "$::env($variable) is older than $::env(ODB)"
        }
    }

    # A flat layout names its nets with slashes, which the SPEF reader would take for hierarchy. Such a file
    # is read from a copy whose divider is changed, as flat timing does.
    foreach variable {TOP_SPEF PARTITION_SPEF} {
        set file $::env($variable)
        if {![catch {exec grep -m 1 -qE {^\*D_NET [^ ]*[^\\ ]/} $file}]} {
            set copy $out/[file rootname [file tail $file]]_divider.spef
            exec sed {0,/^\*DIVIDER \//s//*DIVIDER |/} $file > $copy
            set ::env($variable) $copy
        }
    }
    puts "NOTE $item: $::env(TOP_NETLIST) and $::env(TOP_SPEF) under $::env(PARTITION_NETLIST) and $::env(PARTITION_SPEF)"

    load_flat_design
    check_annotation $item $out/annotation_${mode}_$corner.txt

    # Clock tree, ideal only on placement estimates; constraints; both levels' parasitics again
    time_flat_design $item 0

    # Widths of the top's own buses, from their declarations
    set rtl rtl/$::env(TOP).v
    if {![file exists $rtl]} {
        stop rtl/$item "$rtl is missing"
    }
    set file [open $rtl]
    set widths {}
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*wire\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> high low name]} {
            dict set widths $name [expr {$high eq "" ? 0 : $high - $low + 1}]
        }
    }
    close $file

    set registers {}
    foreach cell [all_registers -cells] {
        dict set registers [get_full_name $cell] 1
    }

    # Buffers, inverters and SRAMs by cell name
    set kinds {}
    proc kind_of {instance} {
        set ref [get_property $instance ref_name]
        if {![dict exists $::kinds $ref]} {
            set cell [lindex [get_lib_cells -quiet */$ref] 0]
            set kind gate
            if {$cell eq ""} {
                set kind unknown
            } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                set kind repeater
            } elseif {[get_property $cell is_memory]} {
                set kind macro
            }
            dict set ::kinds $ref $kind
        }
        return [dict get $::kinds $ref]
    }

    proc is_repeater {instance} {
        return [expr {[kind_of $instance] eq "repeater"}]
    }

    proc pins_of {instance direction} {
        return [get_pins -quiet -of_objects $instance -filter "direction == $direction"]
    }

    proc partition_of {name} {
        foreach instance $::instances {
            if {[string match $instance/* $name]} {
                return $instance
            }
        }
        return ""
    }

    # The unit that a leaf belongs to: a partition, an SRAM, one of the top's RTL instances, or the top itself
    proc unit_of {pin} {
        if {[$pin is_top_level_port]} {
            return pins
        }
        set name [get_full_name [$pin instance]]
        set partition [partition_of $name]
        if {$partition ne ""} {
            return $partition
        }
        if {[kind_of [$pin instance]] eq "macro"} {
            return $name
        }
        if {[string first / $name] > 0} {
            return [lindex [split $name /] 0]
        }
        return top
    }

    proc class_of {pin} {
        if {[$pin is_top_level_port]} {
            return port
        }
        set kind [kind_of [$pin instance]]
        if {$kind ne "macro" && [dict exists $::registers [get_full_name [$pin instance]]]} {
            return register
        }
        return $kind
    }

    # A port's net carries the port's name
    proc net_of {pin} {
        return [expr {[$pin is_top_level_port] ? [get_nets [get_full_name $pin]] : [get_nets -of_objects $pin]}]
    }

    proc driver_of {pin} {
        set found ""
        set iterator [[net_of $pin] connected_pin_iterator]
        while {[$iterator has_next]} {
            set other [$iterator next]
            if {[$other is_top_level_port] ? [get_property $other direction] eq "input" : [$other is_leaf] && [$other is_driver]} {
                set found $other
            }
        }
        $iterator finish
        return $found
    }

    # Back through repeaters to the register, port or gate that launches the bit
    proc launch_of {pin} {
        set driver [driver_of $pin]
        while {$driver ne "" && [$driver is_leaf] && [is_repeater [$driver instance]]} {
            set driver [driver_of [lindex [pins_of [$driver instance] input] 0]]
        }
        return $driver
    }

    # Forward from a driver through repeaters. Records the segments, repeaters and capture pins that lead
    # into scope and returns whether any does.
    # Chains are stitched through functional registers, so a bus bit can also feed the next flop's scan
    # input. Those loads belong to the chain and count only for the scan rows.
    proc walk {key driver scope scan} {
        set reached 0
        set boundary {}
        set net [net_of $driver]
        set loads {}
        set iterator [$net connected_pin_iterator]
        while {[$iterator has_next]} {
            lappend loads [$iterator next]
        }
        $iterator finish
        foreach load $loads {
            if {$load eq $driver} continue
            if {[$load is_top_level_port]} {
                if {[get_property $load direction] ne "output"} continue
                set name [get_full_name $load]
            } elseif {![$load is_leaf]} {
                # A partition pin in scope ends the wire, even where nothing inside uses it
                set name [get_full_name $load]
                lappend boundary $name
                foreach pattern $scope {
                    if {[string match $pattern $name]} {
                        set reached 1
                    }
                }
                continue
            } else {
                set instance [$load instance]
                # An antenna diode has no output and times nothing
                if {![llength [pins_of $instance output]]} continue
                set name [get_full_name $instance]
                if {[is_repeater $instance]} {
                    if {[walk $key [lindex [pins_of $instance output] 0] $scope $scan]} {
                        set level [expr {[partition_of $name] eq "" ? "top" : "partition"}]
                        lappend ::repeater($key) [list $name [get_property $instance ref_name] $level]
                        set reached 1
                    }
                    continue
                }
            }
            set in_scope 0
            foreach pattern $scope {
                if {[string match $pattern $name]} {
                    set in_scope 1
                }
            }
            if {!$scan && ![$load is_top_level_port] && [get_property $load lib_pin_name] in {SCD SCE}} {
                set in_scope 0
            }
            if {$in_scope} {
                lappend ::capture($key) [list [get_full_name $load] [unit_of $load] [class_of $load]]
                set reached 1
            } else {
                incr ::other($key)
            }
        }
        if {$reached} {
            # The top's net: outside a partition pin, or the driver's own net at the top
            if {[llength $boundary]} {
                lappend ::segment($key) [get_full_name [get_nets -of_objects [get_pins [lindex $boundary 0]]]]
            } elseif {[$driver is_top_level_port] || [partition_of [get_full_name [$driver instance]]] eq ""} {
                lappend ::segment($key) [get_full_name $net]
            }
            lappend ::boundary($key) {*}$boundary
        }
        return $reached
    }

    # Driver pins of a bus of the top's RTL, bit by bit
    proc net_bits {names} {
        set pins {}
        foreach name $names {
            if {![dict exists $::widths $name]} {
                stop rtl/$::item "no wire $name in rtl/$::env(TOP).v"
            }
            set width [dict get $::widths $name]
            set bits [expr {$width ? {} : [list $name]}]
            for {set bit 0} {$bit < $width} {incr bit} {
                lappend bits "$name\[$bit\]"
            }
            foreach bit $bits {
                set net [get_nets -quiet $bit]
                if {![llength $net]} {
                    stop netlist/$::item "the net $bit of rtl/$::env(TOP).v is not in $::env(TOP_NETLIST)"
                }
                lappend pins [lindex [get_pins -quiet -of_objects $net] 0]
            }
        }
        return $pins
    }

    proc partition_pins {instances patterns} {
        set pins {}
        foreach instance $instances {
            foreach pattern $patterns {
                set found [get_pins -quiet $instance/$pattern]
                if {![llength $found]} {
                    stop netlist/$::item "$instance has no pin $pattern"
                }
                lappend pins {*}$found
            }
        }
        return $pins
    }

    proc sram_pins {patterns} {
        return [partition_pins $::srams $patterns]
    }

    set srams {}
    foreach cell [get_lib_cells */*] {
        if {[get_property $cell is_memory]} {
            lappend srams {*}[lmap instance [get_cells -quiet -filter "ref_name == [get_name $cell]" *] {get_full_name $instance}]
        }
    }
    set srams [lsort -dictionary $srams]
    if {![llength $srams]} {
        stop netlist/$item "no SRAM in $::env(TOP)"
    }

    # Bus parts: bus, instance, part, seed pins, capture scope, scan loads
    set parts {}
    lappend parts [list live all 1 [net_bits {live_valid live_sof live_data live_addr}] {u_island_* u_history_controller/*} 0]
    lappend parts [list replay all 1 [net_bits {rpl_valid rpl_sof rpl_last rpl_data rpl_addr}] {u_island_*} 0]
    foreach instance $instances {
        lappend parts [list stream $instance 1 [partition_pins $instance {smp_* rst_n}] [list $instance/*] 0]
    }
    foreach instance $instances {
        lappend parts [list result $instance 1 [partition_pins $instance {res_*}] {u_winner_select/*} 0]
    }
    lappend parts [list "configuration, shared" all 1 [partition_pins $instances {cfg_sync_word* cfg_sync_len*}] {u_correlator_*/*} 0]
    foreach instance $instances {
        lappend parts [list configuration $instance 1 [partition_pins $instance {cfg_dev_gain* cfg_offset_base* cfg_offset_step*}] [list $instance/*] 0]
    }
    foreach index {0 1 2 3} {
        lappend parts [list "island configuration" u_island_$index 1 [net_bits hyp_step$index] [list u_island_$index/*] 0]
    }
    foreach instance $instances {
        lappend parts [list scan $instance 1 [partition_pins $instance {scan_in*}] [list $instance/*] 1]
        lappend parts [list scan $instance 2 [partition_pins $instance {scan_out*}] {scan_out*} 1]
    }
    lappend parts [list "scan enable and mode" all 1 [partition_pins $instances {scan_en scan_mode}] {u_correlator_*/*} 1]
    lappend parts [list "port 0 request" all 1 [sram_pins {addr0* din0* csb0 web0}] {u_history_ram_*/u_sram} 0]
    foreach sram $srams {
        set wrapper [file dirname $sram]
        lappend parts [list "port 0 read" $wrapper 1 [get_pins $sram/dout0*] [list $wrapper/*] 0]
        lappend parts [list "port 0 read" $wrapper 2 captured {u_history_controller/*} 0]
    }
    lappend parts [list "port 1 request" all 1 [sram_pins {addr1* csb1}] {u_history_ram_*/u_sram} 0]
    foreach sram $srams {
        set wrapper [file dirname $sram]
        lappend parts [list "port 1 read" $wrapper 1 [get_pins $sram/dout1*] [list $wrapper/*] 0]
        lappend parts [list "port 1 read" $wrapper 2 captured {u_rewind_engine/*} 0]
    }

    # Trace
    set keys {}
    foreach part $parts {
        lassign $part bus instance index seeds scope scan
        set key [list $bus $instance $index]
        lappend keys $key
        foreach kind {launch capture repeater segment boundary} {
            set ${kind}($key) {}
        }
        set other($key) 0

        # A second part starts at the registers that captured the first
        if {$seeds eq "captured"} {
            set seeds {}
            foreach record $capture([list $bus $instance 1]) {
                lassign $record pin unit class
                if {$class eq "register"} {
                    lappend seeds {*}[pins_of [[get_pins $pin] instance] output]
                }
            }
        }
        if {![llength $seeds]} {
            stop trace/$item "$bus $instance part $index has no pins to start from"
        }
        set seed_count($key) [llength $seeds]

        set launches {}
        foreach seed $seeds {
            set driver [launch_of $seed]
            if {$driver eq ""} {
                stop trace/$item "nothing drives [get_full_name $seed]"
            }
            dict set launches [get_full_name $driver] $driver
        }
        dict for {name driver} $launches {
            lappend launch($key) [list $name [unit_of $driver] [class_of $driver]]
            if {![walk $key $driver $scope $scan]} {
                stop trace/$item "$bus $instance: $name reaches no load in [join $scope {, }]"
            }
        }
        if {![llength $capture($key)]} {
            stop trace/$item "$bus $instance part $index is captured nowhere in [join $scope {, }]"
        }
    }

    # Structure, and slack at every capture pin
    set structure [open $out/structure_${mode}_$corner.tsv w]
    set slacks [open $out/slack_${mode}_$corner.tsv w]
    puts $structure "bus\tinstance\tpart\tkind\tname\tunit\tclass"
    puts $slacks "bus\tinstance\tpart\tunit\tpin\tsetup_ns\thold_ns"
    foreach key $keys {
        set prefix [join $key \t]
        puts $structure "$prefix\tseeds\t$seed_count($key)\t\t"
        puts $structure "$prefix\tother\t$other($key)\t\t"
        foreach kind {launch capture repeater} {
            foreach record [lsort -unique [set ${kind}($key)]] {
                puts $structure "$prefix\t$kind\t[join $record \t]"
            }
        }
        foreach kind {segment boundary} {
            foreach name [lsort -unique [set ${kind}($key)]] {
                puts $structure "$prefix\t$kind\t$name\t\t"
            }
        }
        foreach record [lsort -unique $capture($key)] {
            lassign $record name unit class
            set pin [expr {$unit eq "pins" ? [get_ports $name] : [get_pins $name]}]
            set values {}
            foreach side {max min} {
                set value [get_property $pin slack_$side]
                if {[string is double -strict $value] && abs($value) < 1e6} {
                    lappend values [format %.3f $value]
                } else {
                    lappend values ""
                }
            }
            puts $slacks "$prefix\t$unit\t$name\t[join $values \t]"
        }
    }
    close $structure
    close $slacks
    result trace/$item 1 "[llength $keys] bus parts traced, from [llength $instances] partitions and [llength $srams] SRAMs"

    # Partition outputs come from registers, so no partition passes a signal through
    set combinational {}
    set outputs 0
    foreach instance $instances {
        foreach pin [get_pins $instance/*] {
            if {[get_property $pin direction] ne "output"} continue
            incr outputs
            set driver [launch_of $pin]
            if {$driver eq "" || [$driver is_top_level_port] || [partition_of [get_full_name [$driver instance]]] ne $instance || [class_of $driver] ne "register"} {
                lappend combinational [get_full_name $pin]
            }
        }
    }
    result feedthrough/netlist/$item [expr {$outputs && ![llength $combinational]}] \
        "$outputs partition outputs, [llength $combinational] not driven from a register of their own partition through buffers alone[expr {[llength $combinational] ? ", first [lrange $combinational 0 3]" : ""}]"
    exit [expr {$failures ? 1 : 0}]
}

# Layout: wires of the traced segments, routes over the partitions, and met5 over the row
proc result {item ok text} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $item $text"
    if {!$ok} {
        incr ::failures
    }
}
set failures 0
set label [expr {$::env(FLAT_ESTIMATE) ? " (placement estimate)" : ""}]

proc stop {item text} {
    result $item 0 $text
    exit 1
}

# Sources
set odb $::env(ODB)
if {![file exists $odb]} {
    stop inputs "$odb is missing"
}
set run [expr {[info exists ::env(RUN_NAME)] ? $::env(RUN_NAME) : ""}]
if {[info exists ::env(RUN_COMMIT)] && $::env(RUN_COMMIT) ne ""} {
    append run " at commit $::env(RUN_COMMIT)"
}
puts "NOTE database $odb[expr {[string trim $run] ne "" ? ", run [string trim $run]" : ""}]"

read_db $odb
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]

# Partitions, SRAMs and the row
set partitions {}
set srams {}
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {![$master isBlock]} continue
    set box [$instance getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$master getName] eq $::env(PARTITION)} {
        dict set partitions [$instance getName] $corners
    } else {
        dict set srams [$instance getName] $corners
    }
}
if {![dict size $partitions]} {
    result layout/partitions 0 "no instance of $::env(PARTITION) in $::env(ODB)"
    exit 1
}
set names [lsort -dictionary [dict keys $partitions]]
set row [dict get $partitions [lindex $names 0]]
foreach name $names {
    lassign [dict get $partitions $name] x0 y0 x1 y1
    set row [list [expr {min([lindex $row 0], $x0)}] [expr {min([lindex $row 1], $y0)}] [expr {max([lindex $row 2], $x1)}] [expr {max([lindex $row 3], $y1)}]]
}

# A wire may reach a partition's pins, which lie up to this far inside its outline, and a via enclosure
# past them; anything deeper runs over the partition.
set master [[ord::get_db] findMaster $::env(PARTITION)]
set width [$master getWidth]
set height [$master getHeight]
set depth 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set depth [expr {max($depth, min([$box xMax], [$box yMax], $width - [$box xMin], $height - [$box yMin]))}]
        }
    }
}
set margin [expr {$depth + round(0.5 * $scale)}]
set inner {}
dict for {name box} $partitions {
    lassign $box x0 y0 x1 y1
    dict set inner $name [list [expr {$x0 + $margin}] [expr {$y0 + $margin}] [expr {$x1 - $margin}] [expr {$y1 - $margin}]]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Wire segments {layer x0 y0 x1 y1 box} and vias {via top_layer {} {} {} {} box} of a net
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc shapes_of {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    $::path_iterator begin $wire
    while {[$::path_iterator getNextPath $::path]} {
        set point [$::path cget -point]
        set x [$point x]
        set y [$point y]
        while {[$::path_iterator getNextShape $::path_shape]} {
            set shape [$::path_shape cget -shape]
            set end [$::path_shape cget -point]
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lappend shapes [list via [[$via getTopLayer] getName] {} {} {} {} $box]
            } else {
                lappend shapes [list [[$::path_shape cget -layer] getName] $x $y [$end x] [$end y] $box]
            }
            set x [$end x]
            set y [$end y]
        }
    }
    return $shapes
}

# Every signal wire of the top: over a partition, and met5 over the row
set over {}
set over_length 0
set reaching {}
set met5 {}
set met5_elsewhere {}
set checked 0
set wired 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    incr checked
    set name [$net getName]
    set shapes [shapes_of $net]
    if {[llength $shapes]} {
        incr wired
    }
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1 box
        set in_row [overlap $box $row]
        if {$layer eq "met5" || ($layer eq "via" && $x0 eq "met5")} {
            dict set [expr {$in_row ? "met5" : "met5_elsewhere"}] $name 1
        }
        if {!$in_row} continue
        dict for {partition outline} $partitions {
            if {![overlap $box $outline]} continue
            dict set reaching $name 1
            if {[overlap $box [dict get $inner $partition]]} {
                dict set over $name $partition
                if {$layer ne "via"} {
                    incr over_length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
                }
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[[$box getTechLayer] getName] eq "met5" && [overlap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $row]} {
                dict set met5 $name 1
            }
        }
    }
}
lassign [lmap value $row {expr {$value / $scale}}] x0 y0 x1 y1
set row_text [format "x %.1f to %.1f um, y %.1f to %.1f um" $x0 $x1 $y0 $y1]
if {!$wired} {
    stop layout/wires "none of the $checked signal nets of the top has a routed wire in $odb"
}
result layout/over_partitions [expr {$checked && ![dict size $over]}] \
    "$checked signal nets of the top, [dict size $reaching] reach a partition's outline, [dict size $over] go further in than its [format %.1f [expr {$depth / $scale}]] um pins ([format %.1f [expr {$over_length / $scale}]] um of wire)[expr {[dict size $over] ? ", first [lrange [dict keys $over] 0 3]" : ""}]"
result layout/met5 [expr {$checked && ![dict size $met5]}] \
    "[dict size $met5] signal nets with met5 over the partition row ($row_text), [dict size $met5_elsewhere] with met5 elsewhere[expr {[dict size $met5] ? ", first [lrange [dict keys $met5] 0 3]" : ""}]"

# Regions, west to east, for the route of each bus
set sram_boxes [dict values $srams]
set sram_x [tcl::mathfunc::min {*}[lmap box $sram_boxes {lindex $box 0}]]
set sram_low [lsort -integer [lmap box $sram_boxes {lindex $box 1}]]
set sram_high [lsort -integer [lmap box $sram_boxes {lindex $box 3}]]
proc region_of {x y} {
    lassign $::row row_x0 row_y0 row_x1 row_y1
    if {$x < $row_x0} {
        return west
    }
    foreach name $::names next [lrange $::names 1 end] {
        set edge [expr {$next eq "" ? $row_x1 : [lindex [dict get $::partitions $next] 0]}]
        if {$x < $edge} {
            return [expr {$y < $row_y1 ? "$name pins" : "band above $name"}]
        }
    }
    if {$x < $::sram_x} {
        return "west of the SRAMs"
    }
    if {$y < [lindex $::sram_low 0]} {
        return "south channel"
    }
    if {$y > [lindex $::sram_high end]} {
        return "north channel"
    }
    if {$y > [lindex $::sram_high 0] && $y < [lindex $::sram_low end]} {
        return "middle channel"
    }
    return "SRAM block"
}

# The database escapes bus brackets in some names
proc spellings {name} {
    return [lsort -unique [list $name [string map {[ \\[ ] \\]} $name]]]
}

proc find_net {name} {
    foreach spelling [spellings $name] {
        set net [$::block findNet $spelling]
        if {$net ne "NULL"} {
            return $net
        }
    }
    return NULL
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Centre of a leaf pin, a partition pin or a port
proc location_of {name} {
    foreach spelling [spellings $name] {
        set split [string last / $spelling]
        if {$split > 0} {
            set instance [$::block findInst [string range $spelling 0 [expr {$split - 1}]]]
            if {$instance ne "NULL"} {
                set iterm [$instance findITerm [string range $name [expr {[string last / $name] + 1}] end]]
                return [centre [expr {$iterm eq "NULL" ? [$instance getBBox] : [$iterm getBBox]}]]
            }
        }
        set bterm [$::block findBTerm $spelling]
        if {$bterm ne "NULL"} {
            return [centre [$bterm getBBox]]
        }
    }
    return ""
}


# Tab-separated tables of the timing sessions, read strictly
proc read_table {path header} {
    if {![file exists $path]} {
        stop inputs "$path is missing"
    }
    set file [open $path]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    if {[lindex $lines 0] ne $header} {
        stop inputs "$path does not begin with the header \"[string map {\t " "} $header]\""
    }
    set columns [llength [split $header \t]]
    set rows {}
    foreach line [lrange $lines 1 end] {
        set fields [split $line \t]
        if {[llength $fields] != $columns} {
            stop inputs "cannot read the line \"$line\" of $path"
        }
        lappend rows $fields
    }
    if {![llength $rows]} {
        stop inputs "$path lists nothing"
    }
    return $rows
}

# Setup is taken at the slow corner and hold at the fast one. The scan chains are timed in shift mode, where
# they run, and every other bus in functional mode.
set setup_corner ss_100C_1v60
set hold_corner ff_n40C_1v95
set timing $::env(TIMING)
set sessions [list func $setup_corner func $hold_corner shift $setup_corner shift $hold_corner]

# Structure of the traced buses
set structure $timing/structure_func_$setup_corner.tsv
set parts {}
foreach fields [read_table $structure "bus\tinstance\tpart\tkind\tname\tunit\tclass"] {
    lassign $fields bus instance index kind name unit class
    dict lappend parts [list $bus $instance $index] [list $kind $name $unit $class]
}
puts "NOTE structure $structure"

# Slack at every capture pin, in ns, empty where the pin is not timed
set slacks {}
foreach {mode corner} $sessions {
    set slack_table $timing/slack_${mode}_$corner.tsv
    foreach fields [read_table $slack_table "bus\tinstance\tpart\tunit\tpin\tsetup_ns\thold_ns"] {
        lassign $fields bus instance index unit pin setup hold
        foreach value [list $setup $hold] {
            if {$value ne "" && ![string is double -strict $value]} {
                stop inputs "cannot read the slack \"$value\" of $pin in $slack_table"
            }
        }
        dict lappend slacks [list $mode $corner $bus $instance] [list $unit $pin $setup $hold]
    }
    puts "NOTE slack $slack_table"
}

# Worst slack of the design from the flat timing reports, which the buses must agree with
set reports $::env(FLAT_REPORTS)
set flat_worst {}
foreach {mode corner} $sessions {
    set check [expr {$corner eq $setup_corner ? "setup" : "hold"}]
    set log $reports/${mode}_$corner.log
    if {![file exists $log]} {
        stop inputs "$log is missing (make flat-timing writes it)"
    }
    if {[file mtime $log] < [file mtime $odb]} {
        stop inputs "$log is older than $odb"
    }
    set file [open $log]
    set text [read $file]
    close $file
    if {![regexp -line "^(PASS|FAIL) $check/$mode/${corner}( \\(placement estimate\\))? WNS (\\S+) ns, TNS (\\S+) ns$" $text line status estimate worst total]} {
        stop inputs "no $check/$mode/$corner slack line in $log"
    }
    if {![string is double -strict $worst] || ![string is double -strict $total]} {
        stop inputs "cannot read the line \"$line\" of $log"
    }
    if {($estimate ne "") != $::env(FLAT_ESTIMATE)} {
        stop inputs "$log and this run disagree on placement estimates"
    }
    dict set flat_worst $mode $corner $worst
    puts "NOTE flat timing $log: $line"
}

# Per bus part: wire by layer, feedthroughs, routes over partitions, and the regions of its two ends
set measured {}
set missing_nets {}
set missing_ends {}
dict for {key records} $parts {
    lassign $key bus instance index

    # A station inside a partition stands at the partition pin that the bus passes
    set boundary {}
    foreach record $records {
        lassign $record kind name
        set partition [lindex [split $name /] 0]
        if {$kind eq "boundary" && ![dict exists $boundary $partition]} {
            dict set boundary $partition $name
        }
    }

    set lengths {met1 0 met2 0 met3 0 met4 0 met5 0}
    set deep_length 0
    set feedthroughs {}
    set ends {launch {} capture {}}
    set regions {}
    foreach record $records {
        lassign $record kind name unit
        if {$kind eq "segment"} {
            set net [find_net $name]
            if {$net eq "NULL"} {
                lappend missing_nets $name
                continue
            }

            # A net that crosses a partition's outline without a pin on that partition passes over it
            set connected {}
            foreach iterm [$net getITerms] {
                dict set connected [[$iterm getInst] getName] 1
            }
            foreach shape [shapes_of $net] {
                lassign $shape layer x0 y0 x1 y1 shape_box
                dict for {partition outline} $partitions {
                    if {![dict exists $connected $partition] && [overlap $shape_box $outline]} {
                        dict set feedthroughs $name $partition
                    }
                }
                if {$layer eq "via"} continue
                set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
                dict incr lengths $layer $length
                dict for {partition deep} $inner {
                    if {[overlap $shape_box $deep]} {
                        incr deep_length $length
                    }
                }
            }
        } elseif {$kind in {launch capture}} {
            set where [expr {[dict exists $partitions $unit] ? ([dict exists $boundary $unit] ? [dict get $boundary $unit] : "") : $name}]
            if {![dict exists $regions $where]} {
                set location [expr {$where eq "" ? "" : [location_of $where]}]
                dict set regions $where [expr {$location eq "" ? "" : [region_of {*}$location]}]
            }
            set region [dict get $regions $where]
            if {$region eq ""} {
                lappend missing_ends $name
                continue
            }
            dict set ends $kind $region 1
        }
    }
    dict set measured $key [dict create lengths $lengths deep $deep_length feedthroughs $feedthroughs ends $ends]
}
result layout/buses [expr {![llength $missing_nets] && ![llength $missing_ends]}] \
    "[dict size $parts] bus parts measured, [llength $missing_nets] nets and [llength $missing_ends] stations not found in $odb[expr {[llength $missing_nets] ? ", first nets [lrange $missing_nets 0 3]" : ""}][expr {[llength $missing_ends] ? ", first stations [lrange $missing_ends 0 3]" : ""}]"

# One row per bus and instance, its parts in order
set rows {}
foreach key [dict keys $parts] {
    lassign $key bus instance index
    dict lappend rows [list $bus $instance] $index
}

set table [open $out/bus_plan.tsv w]
puts $table "bus\tinstance\twidth\troute\tstations\tstation_units\trepeaters\tmet1_um\tmet2_um\tmet3_um\tmet4_um\tmet5_um\tover_partitions_um\tfeedthroughs\tsetup_${setup_corner}_ns\thold_${hold_corner}_ns\tuntimed"
set by_unit [open $out/bus_slack.tsv w]
puts $by_unit "bus\tinstance\tunit\tsetup_${setup_corner}_ns\thold_${hold_corner}_ns"
foreach row_key [dict keys $rows] {
    lassign $row_key bus instance
    set indices [lsort -integer [dict get $rows $row_key]]
    set mode [expr {$bus eq "scan" ? "shift" : "func"}]

    # Width, stations, repeaters and route from the traced structure
    set width ""
    set stations 0
    set units {}
    set repeaters {}
    set route {}
    set lengths {met1 0 met2 0 met3 0 met4 0 met5 0}
    set deep 0
    set feedthroughs {}
    foreach index $indices {
        set key [list $bus $instance $index]
        set launch_units {}
        set capture_units {}
        set classes {}
        set launch_register 0
        set capture_register 0
        foreach record [dict get $parts $key] {
            lassign $record kind name unit class
            switch $kind {
                seeds {
                    if {$width eq ""} {
                        set width $name
                    }
                }
                launch {
                    dict set launch_units $unit 1
                    dict set classes $unit $class 1
                    set launch_register [expr {$launch_register || $class eq "register"}]
                }
                capture {
                    dict set capture_units $unit 1
                    dict set classes $unit $class 1
                    set capture_register [expr {$capture_register || $class eq "register"}]
                }
                repeater {
                    if {$class eq "top"} {
                        dict set repeaters $name 1
                    }
                }
            }
        }
        set part [dict get $measured $key]
        if {$index == [lindex $indices 0]} {
            incr stations $launch_register
            lappend units [join [lmap unit [lsort -dictionary [dict keys $launch_units]] {
                format "%s (%s)" $unit [join [dict keys [dict get $classes $unit]] /]}] ", "]
            lappend route [join [dict keys [dict get $part ends launch]] ", "]
        }
        incr stations $capture_register
        lappend units [join [lmap unit [lsort -dictionary [dict keys $capture_units]] {
            format "%s (%s)" $unit [join [dict keys [dict get $classes $unit]] /]}] ", "]
        lappend route [join [dict keys [dict get $part ends capture]] ", "]
        dict for {layer length} [dict get $part lengths] {
            dict incr lengths $layer $length
        }
        incr deep [dict get $part deep]
        set feedthroughs [dict merge $feedthroughs [dict get $part feedthroughs]]
    }

    # Worst slack over the capture pins, and by capturing unit
    set worst {}
    set untimed 0
    set timed 0
    set unit_worst {}
    foreach corner [list $setup_corner $hold_corner] column {2 3} {
        set slack_key [list $mode $corner $bus $instance]
        if {![dict exists $slacks $slack_key]} {
            stop inputs "no slack of $bus $instance in $timing/slack_${mode}_$corner.tsv"
        }
        foreach record [dict get $slacks $slack_key] {
            set unit [lindex $record 0]
            set value [lindex $record $column]
            if {$value eq ""} {
                incr untimed
                continue
            }
            incr timed
            foreach scope [list all $unit] {
                set current [expr {[dict exists $unit_worst $scope $corner] ? [dict get $unit_worst $scope $corner] : ""}]
                if {$current eq "" || $value < $current} {
                    dict set unit_worst $scope $corner $value
                }
            }
        }
    }
    set setup ""
    set hold ""
    if {[dict exists $unit_worst all $setup_corner]} {
        set setup [format %.3f [dict get $unit_worst all $setup_corner]]
    }
    if {[dict exists $unit_worst all $hold_corner]} {
        set hold [format %.3f [dict get $unit_worst all $hold_corner]]
    }
    dict for {unit values} $unit_worst {
        if {$unit eq "all"} continue
        set fields [list $bus $instance $unit]
        foreach corner [list $setup_corner $hold_corner] {
            if {[dict exists $values $corner]} {
                lappend fields [format %.3f [dict get $values $corner]]
            } else {
                lappend fields ""
            }
        }
        puts $by_unit [join $fields \t]
    }

    set fields [list $bus $instance $width [join $route " > "] $stations [join $units " > "] [dict size $repeaters]]
    set wire 0
    foreach layer {met1 met2 met3 met4 met5} {
        set length [expr {[dict get $lengths $layer] / $scale}]
        set wire [expr {$wire + $length}]
        lappend fields [format %.1f $length]
    }
    lappend fields [format %.1f [expr {$deep / $scale}]] [dict size $feedthroughs] $setup $hold $untimed
    puts $table [join $fields \t]

    # A bus passes when it is routed, crosses no partition it does not serve, and meets flat timing. Its slack
    # can be no worse than the design's worst from flat timing on the same inputs.
    set faults {}
    if {$wire <= 0} {
        lappend faults "no routed wire"
    }
    if {[dict size $feedthroughs]} {
        lappend faults "crosses [lsort -unique [dict values $feedthroughs]] on [lrange [dict keys $feedthroughs] 0 3]"
    }
    if {$setup eq "" || $hold eq ""} {
        lappend faults "no timed capture pin in $mode mode"
    } else {
        if {$setup < 0 || $hold < 0} {
            lappend faults "negative slack"
        }
        if {$setup < [dict get $flat_worst $mode $setup_corner] - 0.0005 || $hold < [dict get $flat_worst $mode $hold_corner] - 0.0005} {
            lappend faults "slack below the flat timing report's worst, so the sessions do not time the same design"
        }
    }
    set setup_text [expr {$setup eq "" ? "none" : "$setup ns"}]
    set hold_text [expr {$hold eq "" ? "none" : "$hold ns"}]
    set text [format "width %s, %d stations (%s), %d repeaters, %.0f um of wire (met1 to met5 %s um), %d feedthroughs, %s setup %s, %s hold %s, %d untimed" \
        $width $stations [join $units " > "] [dict size $repeaters] $wire [join [lrange $fields 7 11] /] [dict size $feedthroughs] \
        $setup_corner $setup_text $hold_corner $hold_text $untimed]
    if {[llength $faults]} {
        append text ": [join $faults {; }]"
    }
    result "bus/$bus/$instance$label" [expr {![llength $faults]}] $text
}
close $table
close $by_unit
puts "NOTE tables $out/bus_plan.tsv and $out/bus_slack.tsv"
exit [expr {$failures ? 1 : 0}]
