# Core clock arrival at every register, split by the parts of the tree that its path runs through
# LEVEL=flat takes the environment of scripts/flat_checks.sh, LEVEL=partition the partition alone.

set started [clock seconds]

proc fail {item text} {
    puts "FAIL $item $text"
    exit 1
}

# Inputs
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "flat"}]
switch $level {
    flat {
        set needed {TOP PARTITION CORNER OUT TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF SRAM_LIBERTY}
    }
    partition {
        set needed {PARTITION CORNER OUT PARTITION_NETLIST PARTITION_SPEF}
    }
    default {
        fail inputs "LEVEL is $level, which is neither flat nor partition"
    }
}
foreach name [concat $needed PDK_ROOT] {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail inputs "$name is not set"
    }
}
foreach name {TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF SRAM_LIBERTY} {
    if {$name in $needed && ![file readable $::env($name)]} {
        fail inputs "$name names $::env($name), which is missing"
    }
}
if {![info exists ::env(FLAT_ESTIMATE)]} {
    set ::env(FLAT_ESTIMATE) 0
}
source scripts/flat_design.tcl
set out $::env(OUT)
file mkdir $out
set cell_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
if {![file readable $cell_liberty]} {
    fail inputs "$cell_liberty is missing"
}

# Design, constraints and parasitics
set ::clock_tree_built 1
if {$level eq "flat"} {
    load_flat_design
    set faults [tree_faults]
    if {[llength $faults]} {
        fail tree/$corner "no clock tree: [join $faults {; }]"
    }
    set sdc constraints/$::env(TOP)_func.sdc
    if {[catch {read_sdc $sdc} message]} {
        fail constraints/$corner "$sdc: $message"
    }
    read_parasitics
} else {
    read_liberty $cell_liberty
    read_verilog $::env(PARTITION_NETLIST)
    if {![link_design $partition]} {
        fail design "$::env(PARTITION_NETLIST) does not link as $partition"
    }
    # No driving cell at the pins, as the timing views are written
    set ::timing_view 1
    set sdc constraints/${partition}_func.sdc
    if {[catch {read_sdc $sdc} message]} {
        fail constraints/$corner "$sdc: $message"
    }
    read_spef $::env(PARTITION_SPEF)

    # The clock pin's slew that the partition's timing views assume
    set file [open flow/$partition/setup.tcl]
    set found [regexp {set clock_pin_slew \{([^\}]*)\}} [read $file] -> pin_slews]
    close $file
    if {!$found || ![dict exists $pin_slews $corner]} {
        fail inputs "flow/$partition/setup.tcl gives no clock_pin_slew at $corner"
    }
    set_input_transition [dict get $pin_slews $corner] [get_ports core_clk]
    puts "$corner core_clk pin slew [dict get $pin_slews $corner] ns, as the partition's timing views are written"
    set instances [list ""]
}
if {![[sta::find_clock core_clk] is_propagated]} {
    fail clocks/$corner "core_clk is not propagated"
}

# Clock path walk
proc driver_of {pin} {
    set found ""
    set iterator [[$pin net] connected_pin_iterator]
    while {[$iterator has_next]} {
        set other [$iterator next]
        if {[$other is_driver] && ([$other is_leaf] || [$other is_top_level_port])} {
            set found $other
        }
    }
    $iterator finish
    return $found
}

proc clock_input {driver} {
    set found ""
    set iterator [[$driver instance] pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {[$pin is_load] && [sta::is_clock $pin]} {
            set found $pin
        }
    }
    $iterator finish
    return $found
}

# Pins from the clock port to a driver, shared by every sink below it
proc upstream {driver} {
    set name [get_full_name $driver]
    if {![info exists ::upstream($name)]} {
        if {[$driver is_top_level_port]} {
            set ::upstream($name) [list $driver]
        } else {
            set input [clock_input $driver]
            if {$input eq ""} {
                fail walk/$::corner "[get_full_name [$driver instance]] has no clock input"
            }
            set above [driver_of $input]
            if {$above eq ""} {
                fail walk/$::corner "[get_full_name $input] has no driver"
            }
            set ::upstream($name) [concat [upstream $above] [list $input $driver]]
        }
    }
    return $::upstream($name)
}

proc arrival {pin} {
    set name [get_full_name $pin]
    if {![info exists ::arrival($name)]} {
        set value [get_property $pin arrival_max_rise]
        if {![string is double -strict $value] || abs($value) > 1e6} {
            fail arrival/$::corner "$name has no clock arrival"
        }
        set ::arrival($name) $value
    }
    return $::arrival($name)
}

proc instance_of {pin} {
    if {[$pin is_top_level_port]} {
        return ""
    }
    return [get_full_name [$pin instance]]
}

proc first_index {pins start pattern {driver ""}} {
    for {set i $start} {$i < [llength $pins]} {incr i} {
        set pin [lindex $pins $i]
        if {$driver ne "" && [$pin is_driver] != $driver} continue
        if {[regexp $pattern [instance_of $pin]]} {
            return $i
        }
    }
    return -1
}

proc last_index {pins pattern {driver ""}} {
    for {set i [expr {[llength $pins] - 1}]} {$i >= 0} {incr i -1} {
        set pin [lindex $pins $i]
        if {$driver ne "" && [$pin is_driver] != $driver} continue
        if {[regexp $pattern [instance_of $pin]]} {
            return $i
        }
    }
    return -1
}

# Parts of a path, as a list of part names and the index of the pin that ends each part. The last part
# ends at the sink, one past the driver's pins. Any part that the path should have and lacks is an error.
proc parts_of {driver} {
    set name [get_full_name $driver]
    if {[info exists ::parts($name)]} {
        return $::parts($name)
    }
    set pins [upstream $driver]
    set sink [llength $pins]
    set root [lindex $pins 0]
    if {![$root is_top_level_port] || [get_full_name $root] ne "core_clk"} {
        fail walk/$::corner "the clock path to $name starts at [get_full_name $root], not at the core_clk port"
    }
    set marks {}
    set inside_from 0
    set instance ""
    set station ""
    if {$::level eq "flat"} {
        set entry [first_index $pins 0 {^clock_entry_core_clk$} 1]
        set trunk [last_index $pins {^clock_trunk_} 1]
        if {$entry < 0 || $trunk < 0} {
            fail parts/$::corner "no clock_entry_core_clk or clock_trunk_* on the clock path to $name"
        }
        regexp {^clock_trunk_(.+)$} [instance_of [lindex $pins $trunk]] -> station
        # A lone sink's chain (clock_lone_*) stands where a tap would, and its buffers are the sink's leaf part.
        set head [first_index $pins $trunk {^clock_(tap|pin|leaf|lone)_} 0]
        if {$head < 0} {
            fail parts/$::corner "no clock_tap_*, clock_pin_*, clock_leaf_* or clock_lone_* after clock_trunk_$station on the clock path to $name"
        }
        lappend marks entry $entry trunk $trunk balance $head
        regexp {^clock_(tap|pin|leaf|lone)_} [instance_of [lindex $pins $head]] -> kind
        switch $kind {
            tap {
                set skew [first_index $pins $head {^eco[0-9]*_clock_delay_} 0]
                lappend marks tap [expr {$head + 1}]
                if {$skew >= 0} {
                    if {$skew != $sink - 2} {
                        fail parts/$::corner "[instance_of [lindex $pins $skew]] is not the last cell ahead of its register ($name)"
                    }
                    lappend marks leaf $skew skew $sink
                } else {
                    lappend marks leaf $sink
                }
                set kind top
            }
            pin {
                set instance [lindex [split [get_full_name [lindex $pins $sink-1]] /] 0]
                set inside_from [first_index $pins $head "^[string map {[ \\[ ] \\]} $instance]/"]
                if {$instance ni $::instances || $inside_from < 0} {
                    fail parts/$::corner "clock_pin_$station leads to no partition on the clock path to $name"
                }
                lappend marks pin_buffer [expr {$head + 1}] pin_net $inside_from
                set kind partition
            }
            leaf {
                lappend marks chain $sink
                set kind sram
            }
            lone {
                lappend marks leaf $sink
                set kind top
            }
        }
    } else {
        set kind partition
    }
    set bin ""
    if {$kind eq "partition"} {
        set gate -1
        for {set i $inside_from} {$i < $sink} {incr i} {
            set pin [lindex $pins $i]
            if {[$pin is_load] && [string match *dlclkp* [get_property [$pin instance] ref_name]]} {
                set gate $i
                break
            }
        }
        if {$gate >= 0} {
            set gate_name [instance_of [lindex $pins $gate]]
            if {![regexp {g_bin\[(\d+)\]} $gate_name -> bin]} {
                fail parts/$::corner "clock gate $gate_name belongs to no bin"
            }
            lappend marks to_gate $gate gate [expr {$gate + 1}] gated_tree $sink
        } else {
            lappend marks free_tree $sink
        }
    }
    set ::parts($name) [list $kind $station $instance $bin $marks]
    return $::parts($name)
}

# Split of one sink: {part delay cells} for each part, and its arrival
proc split_sink {pin} {
    set driver [driver_of $pin]
    if {$driver eq ""} {
        fail walk/$::corner "[get_full_name $pin] has no driver"
    }
    lassign [parts_of $driver] kind station instance bin marks
    set pins [concat [upstream $driver] [list $pin]]
    set previous 0
    set time [arrival [lindex $pins 0]]
    set values {}
    foreach {part index} $marks {
        set next [arrival [lindex $pins $index]]
        set cells 0
        for {set i [expr {$previous + 1}]} {$i <= $index} {incr i} {
            if {[[lindex $pins $i] is_driver]} {
                incr cells
            }
        }
        lappend values $part [expr {$next - $time}] $cells
        set time $next
        set previous $index
    }
    return [list $kind $station $instance $bin $values [arrival $pin]]
}

# Unit of a top register: the flat layout keeps the RTL instance ahead of a slash in each cell's name
proc unit_of {instance} {
    if {[regexp {^(u_[^/\\]+)[\\/]} $instance -> unit]} {
        return $unit
    }
    return sync_bank
}

# Port registers of each partition: the stream, configuration and result pins' registers inside
proc port_registers {instance} {
    set found {}
    set ports {}
    if {$instance eq ""} {
        foreach port [get_ports *] {
            lappend ports [sta::find_pin [get_full_name $port]] [get_full_name $port] [get_property $port direction]
        }
    } else {
        foreach pin [get_pins $instance/*] {
            lappend ports $pin [string range [get_full_name $pin] [string length $instance/] end] [get_property $pin direction]
        }
    }
    foreach {pin port direction} $ports {
        if {[string match scan_* $port] || $port in {core_clk rst_n}} continue
        set near [expr {$instance eq "" ? [list $pin] : [inside_pins $pin]}]
        if {![llength $near]} continue
        if {$direction eq "input"} {
            set ends [sta::get_fanout -from $near -endpoints_only -flat]
        } else {
            set ends [sta::get_fanin -to $near -startpoints_only -flat]
        }
        foreach end $ends {
            if {[$end is_top_level_port]} continue
            set name [get_full_name [$end instance]]/CLK
            if {[dict exists $::record $name]} {
                dict set found $name 1
            }
        }
    }
    return [dict keys $found]
}

# Figures of a list of values
proc spread {values} {
    if {![llength $values]} {
        return "none"
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [format "%.3f to %.3f ns (mean %.3f, spread %.3f)" $low $high $mean [expr {$high - $low}]]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc say {text} {
    puts "$::corner $text"
}

proc part_delay {values part} {
    set index [lsearch -exact $values $part]
    return [expr {$index >= 0 ? [lindex $values $index+1] : ""}]
}

proc part_cells {values part} {
    set index [lsearch -exact $values $part]
    return [expr {$index >= 0 ? [lindex $values $index+2] : ""}]
}

# Partition insertion from the first cell inside
proc inside {values} {
    set sum 0.0
    foreach part {to_gate gate gated_tree free_tree} {
        set delay [part_delay $values $part]
        if {$delay ne ""} {
            set sum [expr {$sum + $delay}]
        }
    }
    return $sum
}

# Every core_clk register
set sinks [all_registers -clock core_clk -clock_pins]
if {![llength $sinks]} {
    fail registers/$corner "no core_clk register clock pin"
}
set record {}
set part_names {entry trunk balance tap pin_buffer leaf pin_net to_gate gate gated_tree free_tree skew}
set macro_pins 0
foreach pin $sinks {
    set name [get_full_name $pin]
    if {[string match sky130_sram_* [get_property [$pin instance] ref_name]]} {
        incr macro_pins
        continue
    }
    lassign [split_sink $pin] kind station instance bin values total
    if {$kind eq "sram"} {
        fail parts/$corner "$name is a register on an SRAM clock chain"
    }
    set names [lmap {part delay cells} $values {set part}]
    if {$kind eq "top"} {
        # A lone sink's chain has no tap buffer; its registers form a group of their own per station.
        set group [expr {"tap" in $names ? "tap $station" : "chain $station"}]
        set unit [unit_of [get_full_name [$pin instance]]]
    } else {
        set group [expr {$instance eq "" ? $partition : $instance}]
        set unit [expr {$bin eq "" ? "free" : "bin $bin"}]
    }
    set skew_cell [expr {"skew" in $names ? [instance_of [driver_of $pin]] : ""}]
    dict set record $name [list $kind $group $unit $values $total $skew_cell]
}
set all_arrivals [lmap {name data} $record {lindex $data 4}]
say "registers: [llength $all_arrivals] core_clk clock pins, [spread $all_arrivals][expr {$macro_pins ? ", and $macro_pins SRAM clock pins apart" : ""}]"

# Register table
set table [open $out/clock_split_$corner.tsv w]
puts $table [join [concat pin kind group unit arrival_ns $part_names] \t]
dict for {name data} $record {
    lassign $data kind group unit values total
    set row [list $name $kind $group $unit [format %.4f $total]]
    foreach part $part_names {
        set index [lsearch -exact $values $part]
        lappend row [expr {$index >= 0 ? [format %.4f [lindex $values $index+1]] : ""}]
    }
    puts $table [join $row \t]
}
close $table

# Parts over every register
foreach part $part_names {
    set delays {}
    dict for {name data} $record {
        set values [lindex $data 3]
        set index [lsearch -exact $values $part]
        if {$index >= 0} {
            lappend delays [lindex $values $index+1]
        }
    }
    if {[llength $delays]} {
        say [format "part %s: %d registers, %s" $part [llength $delays] [spread $delays]]
    }
}

set count [llength $all_arrivals]
set all_mean [mean $all_arrivals]
set variance [expr {[tcl::mathop::+ {*}[lmap value $all_arrivals {expr {($value - $all_mean) ** 2}}]] / $count}]
say [format "arrival standard deviation %.3f ns over %d registers" [expr {sqrt($variance)}] $count]

# Variance between groups and within them
# The group is a top tap or a partition, and the subgroup a unit of the top or a partition's bin or
# free-running tree.
foreach {name data} $record {
    dict lappend group_times [lindex $data 1] [lindex $data 4]
    dict lappend subgroup_times "[lindex $data 1]|[lindex $data 2]" [lindex $data 4]
}
set between 0.0
dict for {group times} $group_times {
    dict set group_mean $group [mean $times]
    set between [expr {$between + [llength $times] * ([mean $times] - $all_mean) ** 2}]
}
set among 0.0
set within 0.0
dict for {key times} $subgroup_times {
    set subgroup_mean [mean $times]
    set among [expr {$among + [llength $times] * ($subgroup_mean - [dict get $group_mean [lindex [split $key |] 0]]) ** 2}]
    foreach time $times {
        set within [expr {$within + ($time - $subgroup_mean) ** 2}]
    }
}
foreach {label sum} [list "between the groups' means" $between "between subgroups within a group" $among "within subgroups" $within] {
    say [format "variance %s: %.1f%% (%.3f ns standard deviation)" $label [expr {100 * $sum / $count / $variance}] [expr {sqrt($sum / $count)}]]
}

# The spread that would be left if a part's offsets were gone
proc deviation {values} {
    set average [mean $values]
    return [format "standard deviation %.3f ns" [expr {sqrt([tcl::mathop::+ {*}[lmap value $values {expr {($value - $average) ** 2}}]] / [llength $values])}]]
}
set without {}
dict for {name data} $record {
    lassign $data kind group unit values total
    set skew [part_delay $values skew]
    set group_offset [expr {[dict get $group_mean $group] - $all_mean}]
    set subgroup_offset [expr {[mean [dict get $subgroup_times "$group|$unit"]] - [dict get $group_mean $group]}]
    dict lappend without "without the useful-skew cells" [expr {$total - ($skew eq "" ? 0.0 : $skew)}]
    dict lappend without "with every group at the common mean" [expr {$total - $group_offset}]
    dict lappend without "with every subgroup at its group's mean" [expr {$total - $subgroup_offset}]
    dict lappend without "with both" [expr {$total - $group_offset - $subgroup_offset}]
}
dict for {label times} $without {
    if {$level eq "partition" && [string match *skew* $label]} continue
    say "spread $label: [spread $times], [deviation $times]"
}

# Cells on the clock path to a sink, each with the arrival at its output, from the tree's root on request
proc cells_line {name {from_root 0}} {
    set skip 0
    if {$from_root} {
        foreach {part delay cells} [lindex [dict get $::record $name] 3] {
            if {$part in {entry trunk balance tap pin_buffer pin_net}} {
                incr skip $cells
            }
        }
    }
    set cells {}
    foreach item [upstream [driver_of [sta::find_pin $name]]] {
        if {[$item is_driver] && ![$item is_top_level_port] && [incr skip -1] < 0} {
            lappend cells [format "%s (%s) %.3f" [instance_of $item] \
                [string map {sky130_fd_sc_hd__ ""} [get_property [$item instance] ref_name]] [arrival $item]]
        }
    }
    return [join $cells {, }]
}

# The register of a list nearest the list's mean arrival
proc typical {names} {
    set average [mean [lmap name $names {lindex [dict get $::record $name] 4}]]
    set best ""
    foreach name $names {
        set off [expr {abs([lindex [dict get $::record $name] 4] - $average)}]
        if {$best eq "" || $off < $best_off} {
            set best $name
            set best_off $off
        }
    }
    return $best
}

# Earliest and latest registers
proc path_line {name} {
    lassign [dict get $::record $name] kind group unit values total skew_cell
    set text [format "%s (%s, %s) arrives %.3f ns:" $name $group $unit $total]
    foreach {part delay cells} $values {
        append text [format " %s %.3f (%d cells)" $part $delay $cells]
    }
    if {$skew_cell ne ""} {
        append text " through $skew_cell"
    }
    return $text
}
set ranked [lsort -real -stride 2 -index 1 [concat {*}[lmap {name data} $record {list $name [lindex $data 4]}]]]
set earliest [lindex $ranked 0]
set latest [lindex $ranked end-1]
say "earliest [path_line $earliest]"
say "latest [path_line $latest]"
foreach {side name} [list earliest $earliest latest $latest] {
    say "$side path: [cells_line $name]"
    lassign [dict get $record $name] kind group unit values total
    set group_offset [expr {[dict get $group_mean $group] - $all_mean}]
    set subgroup_mean [mean [dict get $subgroup_times "$group|$unit"]]
    say [format "%s register against the mean of all registers: %+.3f ns, of which its group's mean %+.3f, its subgroup's mean within the group %+.3f, and its own place in the subgroup %+.3f" \
        $side [expr {$total - $all_mean}] $group_offset [expr {$subgroup_mean - [dict get $group_mean $group]}] [expr {$total - $subgroup_mean}]]
}
set early_values [lindex [dict get $record $earliest] 3]
set late_values [lindex [dict get $record $latest] 3]
foreach part $part_names {
    set early_index [lsearch -exact $early_values $part]
    set late_index [lsearch -exact $late_values $part]
    if {$early_index < 0 && $late_index < 0} continue
    set early_delay [expr {$early_index >= 0 ? [lindex $early_values $early_index+1] : 0.0}]
    set late_delay [expr {$late_index >= 0 ? [lindex $late_values $late_index+1] : 0.0}]
    say [format "latest against earliest, %s: %+.3f ns" $part [expr {$late_delay - $early_delay}]]
}

# Groups among the earliest and latest 1%
set tail [expr {max(1, $count / 100)}]
foreach {side names} [list earliest [lrange [lmap {name time} $ranked {set name}] 0 $tail-1] \
        latest [lrange [lmap {name time} $ranked {set name}] end-[expr {$tail - 1}] end]] {
    set groups {}
    foreach name $names {
        lassign [dict get $record $name] kind group unit
        dict incr groups "$group $unit"
    }
    set groups [lsort -integer -stride 2 -index 1 -decreasing $groups]
    say "$side $tail registers ([spread [lmap name $names {lindex [dict get $record $name] 4}]]) by group: [join [lmap {key number} $groups {format "%s %d" $key $number}] {, }]"
}

# Groups
set group_names {}
dict for {name data} $record {
    lassign $data kind group unit values total
    if {$group ni $group_names} {
        lappend group_names $group
    }
    dict lappend members $group $name
    dict lappend members "$group|$unit" $name
}
set group_names [lsort -dictionary $group_names]
foreach group $group_names {
    set names [dict get $members $group]
    lassign [dict get $record [lindex $names 0]] kind
    set arrivals [lmap name $names {lindex [dict get $record $name] 4}]
    say [format "group %s: %d registers, %s, mean %+.3f ns from all registers' mean" $group [llength $names] [spread $arrivals] \
        [expr {[mean $arrivals] - $all_mean}]]
}

# Top taps and their units
foreach group $group_names {
    if {![string match "tap *" $group]} continue
    set names [dict get $members $group]
    set values [lindex [dict get $record [lindex $names 0]] 3]
    say [format "%s: trunk %.3f ns to the station, balance %.3f ns in %d stages, tap buffer %.3f ns, leaf tree %s" $group \
        [expr {[part_delay $values entry] + [part_delay $values trunk]}] [part_delay $values balance] \
        [part_cells $values balance] [part_delay $values tap] [spread [lmap name $names {part_delay [lindex [dict get $record $name] 3] leaf}]]]
    set levels [lmap name $names {part_cells [lindex [dict get $record $name] 3] leaf}]
    say "$group: leaf tree [tcl::mathfunc::min {*}$levels] to [tcl::mathfunc::max {*}$levels] buffers deep"
    foreach key [lsort -dictionary [dict keys $members "$group|*"]] {
        set unit_names [dict get $members $key]
        set unit [lindex [split $key |] 1]
        set leaves [lmap name $unit_names {part_delay [lindex [dict get $record $name] 3] leaf}]
        set skewed [llength [lsearch -all -not -exact [lmap name $unit_names {lindex [dict get $record $name] 5}] ""]]
        say [format "%s unit %s: %d registers, leaf tree %s, arrival %s%s" $group $unit [llength $unit_names] [spread $leaves] \
            [spread [lmap name $unit_names {lindex [dict get $record $name] 4}]] [expr {$skewed ? ", $skewed with a useful-skew cell" : ""}]]
        set name [typical $unit_names]
        say "$group unit $unit typical path to $name below the tap: [cells_line $name 1]"
    }
}

# Partitions: the path to the pin, then each bin's gated tree and the free-running tree
foreach instance $instances {
    set group [expr {$instance eq "" ? $partition : $instance}]
    if {![dict exists $members $group]} {
        fail parts/$corner "no register of $group found on the clock tree"
    }
    set names [dict get $members $group]
    set values [lindex [dict get $record [lindex $names 0]] 3]
    if {$level eq "flat"} {
        set entry [expr {[part_delay $values entry] + [part_delay $values trunk]}]
        set pin_time [expr {$entry + [part_delay $values balance] + [part_delay $values pin_buffer] + [part_delay $values pin_net]}]
        set driver [driver_of [sta::find_pin [lindex $names 0]]]
        set marks [lindex [parts_of $driver] 4]
        set first [lindex [upstream $driver] [dict get $marks pin_net]]
        say [format "%s: trunk %.3f ns to the station, balance %.3f ns in %d stages, pin buffer %.3f ns, pin net %.3f ns, so the first cell inside (%s) sees the edge at %.3f ns with a %.3f ns slew" \
            $group $entry [part_delay $values balance] [part_cells $values balance] [part_delay $values pin_buffer] [part_delay $values pin_net] \
            [get_full_name $first] $pin_time [get_property $first slew_max_rise]]
    }
    foreach key [lsort -dictionary [dict keys $members "$group|*"]] {
        set tree_names [dict get $members $key]
        set tree [lindex [split $key |] 1]
        set insertions [lmap name $tree_names {inside [lindex [dict get $record $name] 3]}]
        if {$tree eq "free"} {
            say [format "%s free-running tree: %d registers, insertion from the first cell inside %s" $group [llength $tree_names] [spread $insertions]]
        } else {
            set values [lindex [dict get $record [lindex $tree_names 0]] 3]
            say [format "%s %s gated tree: %d registers, %.3f ns to the gate, gate %.3f ns, below the gate %s, insertion from the first cell inside %s" \
                $group $tree [llength $tree_names] [part_delay $values to_gate] [part_delay $values gate] \
                [spread [lmap name $tree_names {part_delay [lindex [dict get $record $name] 3] gated_tree}]] [spread $insertions]]
        }
        set levels [lmap name $tree_names {tcl::mathop::+ {*}[lmap part {to_gate gate gated_tree free_tree} {
            expr {[part_cells [lindex [dict get $record $name] 3] $part] ne "" ? [part_cells [lindex [dict get $record $name] 3] $part] : [continue]}}]}]
        say "$group $tree tree: [tcl::mathfunc::min {*}$levels] to [tcl::mathfunc::max {*}$levels] cells deep from the first cell inside"
        set name [typical $tree_names]
        say "$group $tree typical path to $name inside: [cells_line $name 1]"
    }
    set ports [port_registers $instance]
    if {![llength $ports]} {
        fail ports/$corner "no port register found in $group"
    }
    set trees {}
    foreach name $ports {
        dict incr trees [lindex [dict get $record $name] 2]
    }
    say [format "%s port registers: %d (%s), insertion from the first cell inside %s, arrival %s" $group [llength $ports] \
        [join [lmap {tree number} $trees {format "%s %d" $tree $number}] {, }] \
        [spread [lmap name $ports {inside [lindex [dict get $record $name] 3]}]] [spread [lmap name $ports {lindex [dict get $record $name] 4}]]]
}

if {$level eq "flat"} {
    # SRAM clock chains, which end at macro pins and so are none of the registers above
    set sram_pins {}
    foreach cell [get_cells -filter "ref_name =~ sky130_sram_*"] {
        foreach port {clk0 clk1} {
            set pin [get_pins -quiet [get_full_name $cell]/$port]
            if {[llength $pin]} {
                lappend sram_pins $pin
            }
        }
    }
    if {![llength $sram_pins]} {
        fail srams/$corner "no SRAM clock pin found"
    }
    set sram_arrivals {}
    foreach pin $sram_pins {
        lassign [split_sink $pin] kind station instance bin values total
        if {$kind ne "sram"} {
            fail srams/$corner "[get_full_name $pin] is not on a clock_leaf_* chain"
        }
        lappend sram_arrivals $total
        say [format "SRAM %s: trunk %.3f ns to the station, balance %.3f ns in %d stages, chain %.3f ns in %d buffers, arrival %.3f ns (%+.3f from the registers' mean)" \
            [get_full_name $pin] [expr {[part_delay $values entry] + [part_delay $values trunk]}] [part_delay $values balance] \
            [part_cells $values balance] [part_delay $values chain] [part_cells $values chain] $total [expr {$total - $all_mean}]]
    }
    say "SRAM clock pins: [llength $sram_pins], [spread $sram_arrivals]"
    say "registers and SRAM clock pins together, as all_registers lists them: [expr {$count + [llength $sram_pins]}] pins, [spread [concat $all_arrivals $sram_arrivals]]"

    # Useful-skew cells of the ECO
    set skewed {}
    dict for {name data} $record {
        if {[lindex $data 5] ne ""} {
            lappend skewed $name
        }
    }
    if {![llength $skewed]} {
        if {![llength [get_cells -quiet -hierarchical eco*]]} {
            fail skew/$corner "no eco* cell in the top's netlist, so it does not come from its ECO"
        }
        say "useful skew: none, the ECO lent no register clock delay"
    } else {
        say [format "useful skew: %d registers, delay cells %s, arrival %s" [llength $skewed] \
            [spread [lmap name $skewed {part_delay [lindex [dict get $record $name] 3] skew}]] \
            [spread [lmap name $skewed {lindex [dict get $record $name] 4}]]]
        foreach name [lsort -dictionary $skewed] {
            lassign [dict get $record $name] kind group unit values total skew_cell
            say [format "useful skew %s: %s %s, leaf tree %.3f ns, cell %.3f ns, arrival %.3f ns (%+.3f from the mean)" $name $skew_cell \
                [get_property [get_cells $skew_cell] ref_name] [part_delay $values leaf] [part_delay $values skew] $total [expr {$total - $all_mean}]]
        }
    }

}

# Registers whose clock pin is active low
# The clock report reads the rising edge at every clock pin, and so does this split. The flow's balance
# reads a latch at its opening edge, the falling one here, which long chains of clock buffers bring apart.
set half_period [expr {[get_property [get_clocks core_clk] period] / 2}]
dict for {name data} $record {
    set pin [sta::find_pin $name]
    if {[get_property $pin lib_pin_name] ni {GATE_N CLK_N}} continue
    set fall [expr {[get_property $pin arrival_max_fall] - $half_period}]
    say [format "falling-edge sink %s (%s): rising edge %.3f ns, falling edge %.3f ns after the clock's fall, %+.3f from the mean" $name \
        [get_property [$pin instance] ref_name] [lindex $data 4] $fall [expr {$fall - $all_mean}]]
}

# Arrival histogram by kind of tree
set classes {}
dict for {name data} $record {
    lassign $data kind group unit values total
    set class [expr {$kind eq "top" ? "top" : ($unit eq "free" ? "free" : "gated")}]
    set bin [expr {int(floor($total * 10))}]
    dict incr histogram "$bin $class"
    dict set classes $class 1
}
set bins [lmap key [dict keys $histogram] {lindex $key 0}]
for {set bin [tcl::mathfunc::min {*}$bins]} {$bin <= [tcl::mathfunc::max {*}$bins]} {incr bin} {
    set counts {}
    foreach class [lsort [dict keys $classes]] {
        lappend counts "$class [expr {[dict exists $histogram "$bin $class"] ? [dict get $histogram "$bin $class"] : 0}]"
    }
    say [format "histogram %.1f to %.1f ns: %s" [expr {$bin / 10.0}] [expr {($bin + 1) / 10.0}] [join $counts {, }]]
}

say "table of every register in $out/clock_split_$corner.tsv"
puts "PASS clock-split/$corner $count registers split in [expr {[clock seconds] - $started}] s"
exit 0
