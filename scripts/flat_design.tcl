# The flat design in sta: the top's netlist with the partition's under each instance, parasitics of both levels
# Sourced by flat_timing.tcl and clock_report.tcl, which set the environment through scripts/flat_checks.sh.

set failures 0
proc result {item ok text} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $item$::label $text"
    if {!$ok} {
        incr ::failures
    }
}

# Estimates say so on every line
set label [expr {$::env(FLAT_ESTIMATE) ? " (placement estimate)" : ""}]
set corner $::env(CORNER)
set partition $::env(PARTITION)

proc stop {item text} {
    result $item 0 $text
    exit 1
}

proc ns {seconds} {
    return [sta::time_sta_ui $seconds]
}

proc load_flat_design {} {
    global corner partition

    # Cells at the corner, and the SRAM's typical view
    read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
    read_liberty $::env(SRAM_LIBERTY)

    # Netlists
    read_verilog $::env(PARTITION_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    if {![link_design $::env(TOP)]} {
        stop design "$::env(TOP) does not link with $::env(PARTITION_NETLIST)"
    }
    set ::instances [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $partition"] {get_full_name $cell}]]
    if {![llength $::instances]} {
        stop design "$::env(TOP) holds no instance of $partition"
    }

    read_parasitics
}

# The top's parasitics, then the partition's under each instance
proc read_parasitics {} {
    read_spef $::env(TOP_SPEF)
    foreach instance $::instances {
        read_spef -path $instance $::env(PARTITION_SPEF)
    }
}

# Every driver that has loads must be annotated; a tie cell or an unused input port has no wire
proc check_annotation {item out} {
    report_parasitic_annotation -report_unannotated > $out
    set file [open $out]
    set text [read $file]
    close $file
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
        ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        stop parasitics "no annotation summary in $out"
    }
    set missing {}
    set floating 0
    foreach line [split $text \n] {
        if {![regexp {^ (\S+)$} $line -> name]} continue
        set port [get_ports -quiet $name]
        if {[llength $port]} {
            set net [get_nets -quiet $name]
            if {![llength $net] || [llength [get_pins -quiet -of_objects $net]] == 0} continue
        } else {
            set pin [get_pins -quiet $name]
            if {[llength $pin] && [get_property [get_cells -of_objects $pin] ref_name] eq "sky130_fd_sc_hd__conb_1"} continue
            # An output that drives nothing has no wire: the clock tree's dummy loads, a tap with no registers
            if {[llength $pin]} {
                set net [get_nets -quiet -of_objects $pin]
                if {![llength $net] || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
                    incr floating
                    continue
                }
            }
        }
        lappend missing $name
    }
    result parasitics/$item [expr {![llength $missing] && !$partial}] \
        "$unannotated drivers without parasitics: [expr {$unannotated - $floating - [llength $missing]}] ties or unused ports, $floating outputs that drive nothing, [llength $missing] others, $partial partly annotated[expr {[llength $missing] ? ", first [lrange $missing 0 2]" : ""}]"
}

# A built tree leaves no register clock pin on the net of a clock port, nor inside a partition on the net of
# its clock pin. The top's leaf buffers may drive a partition's clock pin beside top registers.
proc tree_faults {} {
    # A port's net carries the port's name in the flow's netlists
    set roots {}
    foreach port {core_clk reg_clk} {
        set net [get_nets -quiet $port]
        if {![llength $net]} {
            stop clocks "no net named after the clock port $port"
        }
        lappend roots [list $port $net *]
    }
    foreach instance $::instances {
        lappend roots [list $instance/core_clk [get_nets -of_objects [get_pins $instance/core_clk]] $instance/*]
    }
    set clock_pins [sta::all_registers -clock_pins]
    set register_clocks {}
    foreach pin $clock_pins {
        dict set register_clocks [get_full_name $pin] 1
    }
    set faults {}
    foreach root $roots {
        lassign $root name net scope
        set direct 0
        set iterator [$net connected_pin_iterator]
        while {[$iterator has_next]} {
            set pin [$iterator next]
            if {[$pin is_leaf] && [dict exists $register_clocks [get_full_name $pin]] && [string match $scope [get_full_name $pin]]} {
                incr direct
            }
        }
        $iterator finish
        if {$direct} {
            lappend faults "$name drives $direct register clock pins directly"
        }
    }
    return $faults
}

# Leaf pins on the far side of a partition pin: its loads inside for an input, its driver inside for an output
proc inside_pins {pin} {
    set instance [get_full_name [$pin instance]]
    set found {}
    set iterator [[get_nets -of_objects $pin] connected_pin_iterator]
    while {[$iterator has_next]} {
        set other [$iterator next]
        if {![$other is_leaf] || ![string match "$instance/*" [get_full_name $other]]} continue
        if {([$pin is_load] || [get_property $pin direction] eq "input") ? [$other is_load] : [$other is_driver]} {
            lappend found $other
        }
    }
    $iterator finish
    return $found
}

# Leaf pins outside the partition on the same net: the top's driver for an input, its loads for an output
proc outside_pins {pin} {
    set instance [get_full_name [$pin instance]]
    set found {}
    set iterator [[get_nets -of_objects $pin] connected_pin_iterator]
    while {[$iterator has_next]} {
        set other [$iterator next]
        if {![$other is_leaf] || [string match "$instance/*" [get_full_name $other]]} continue
        if {([get_property $pin direction] eq "input") ? [$other is_driver] : [$other is_load]} {
            lappend found $other
        }
    }
    $iterator finish
    return $found
}

# The clock tree, the mode's constraints, then both levels' parasitics again
# Placement estimates come before the tree, so they are timed with ideal clocks. A load set after the
# parasitics is timed wrongly until they are read again, and both levels are read again, because the top's
# SPEF alone strips the wire from every net that crosses a partition pin. With report_built, a built tree
# is a passed item of its own.
proc time_flat_design {item {report_built 1}} {
    set faults [tree_faults]
    if {![llength $faults]} {
        set ::clock_tree_built 1
        if {$report_built} {
            result clocks/$item 1 "propagated through the built tree"
        }
    } elseif {$::env(FLAT_ESTIMATE)} {
        set ::clock_tree_built 0
        result clocks/$item 1 "ideal, since there is no tree yet: [lindex $faults 0]"
    } else {
        stop clocks/$item "no clock tree: [join $faults {; }]"
    }
    set sdc constraints/$::env(TOP)_$::env(MODE).sdc
    if {[catch {read_sdc $sdc} message]} {
        stop constraints/$item "$sdc: $message"
    }
    read_parasitics
}
