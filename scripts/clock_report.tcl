# Clock arrival across both levels at one corner: the partitions' port registers, the top's stations that
# talk to them, the SRAMs' clock pins, and every register of each clock
# Run by scripts/flat_checks.sh, one sta session a corner.

source scripts/flat_design.tcl
set out $::env(OUT)

load_flat_design

# Tree
set faults [tree_faults]
if {[llength $faults]} {
    stop tree/$corner "no clock tree: [join $faults {; }]"
}
result tree/$corner 1 "no register clock pin sits on a clock port's net, nor on a partition's clock pin inside it"

set ::clock_tree_built 1
set sdc constraints/$::env(TOP)_func.sdc
if {[catch {read_sdc $sdc} message]} {
    stop constraints/$corner "$sdc: $message"
}
read_parasitics

# Clock arrival at a clock pin: late and early, rising
proc latency {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
        return ""
    }
    return [list $late $early]
}

set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
    dict set register_clock_pins [get_full_name $pin] $pin
}

# Register clock pins of the registers that a set of data pins belongs to
proc clock_pins_of {pins} {
    set found {}
    foreach pin $pins {
        set instance [get_full_name [$pin instance]]
        foreach name [list $instance/CLK $instance/CLK_N $instance/GATE $instance/GATE_N] {
            if {[dict exists $::register_clock_pins $name]} {
                dict set found $name [dict get $::register_clock_pins $name]
            }
        }
    }
    return $found
}

# One line of figures for a group of clock pins, and its mean late arrival
set table [open $out/clock_$corner.tsv w]
puts $table "group\tpin\tlate_ns\tearly_ns"
proc summary {item group pins} {
    set lates {}
    set missing 0
    dict for {name pin} $pins {
        set value [latency $pin]
        if {$value eq ""} {
            incr missing
            continue
        }
        lappend lates [lindex $value 0]
        puts $::table [format "%s\t%s\t%.3f\t%.3f" $group $name {*}$value]
    }
    if {![llength $lates]} {
        result $item 0 "no clock arrival at any of [dict size $pins] clock pins"
        return ""
    }
    set mean [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
    set low [tcl::mathfunc::min {*}$lates]
    set high [tcl::mathfunc::max {*}$lates]
    result $item [expr {!$missing}] [format "%d clock pins, insertion delay %.3f to %.3f ns, mean %.3f, spread %.3f ns%s" \
        [llength $lates] $low $high $mean [expr {$high - $low}] [expr {$missing ? ", $missing without a clock" : ""}]]
    return $mean
}

# Every register of each clock
foreach clock {core_clk reg_clk} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        dict set pins [get_full_name $pin] $pin
    }
    set clock_pins($clock) $pins
    set mean_of($clock) [summary registers/$clock/$corner $clock $pins]
}

proc fanout_registers {pins} {
    if {![llength $pins]} {
        return {}
    }
    return [clock_pins_of [sta::get_fanout -from $pins -endpoints_only -flat]]
}

proc fanin_registers {pins} {
    if {![llength $pins]} {
        return {}
    }
    return [clock_pins_of [sta::get_fanin -to $pins -startpoints_only -flat]]
}

# Partition port registers and the top's stations at the other end of each port path
# The scan, reset and clock pins reach every flop of the partition, so only the stream, configuration
# and result pins count here.
set stations {}
foreach instance $instances {
    set inside {}
    set outside {}
    foreach pin [get_pins $instance/*] {
        set port [string range [get_full_name $pin] [string length $instance/] end]
        if {[string match scan_* $port] || $port in {core_clk rst_n}} continue
        if {[get_property $pin direction] eq "input"} {
            set inside [dict merge $inside [fanout_registers [inside_pins $pin]]]
            set outside [dict merge $outside [fanin_registers [outside_pins $pin]]]
        } else {
            set inside [dict merge $inside [fanin_registers [inside_pins $pin]]]
            set outside [dict merge $outside [fanout_registers [outside_pins $pin]]]
        }
    }
    set outside [dict filter $outside script {name pin} {expr {![string match "$instance/*" $name]}}]
    set inside_mean [summary ports/$instance/$corner $instance $inside]
    set core_outside [dict filter $outside script {name pin} {dict exists $clock_pins(core_clk) $name}]
    set outside_mean [summary stations/$instance/$corner stations_$instance $core_outside]
    set stations [dict merge $stations $core_outside]
    if {$inside_mean ne "" && $outside_mean ne ""} {
        result skew/$instance/$corner 1 [format "partition port registers %+.3f ns from the top's core_clk stations that talk to them" \
            [expr {$inside_mean - $outside_mean}]]
    }
}
set station_mean [summary stations/all/$corner stations $stations]

# SRAM clock pins against the capture registers beside them
set srams {}
foreach cell [get_cells -filter "ref_name =~ sky130_sram_*"] {
    foreach port {clk0 clk1} {
        set pin [get_pins -quiet [get_full_name $cell]/$port]
        if {[llength $pin]} {
            dict set srams [get_full_name $pin] $pin
        }
    }
}
if {![dict size $srams]} {
    result srams/$corner 0 "no SRAM clock pin found"
} else {
    set sram_mean [summary srams/$corner srams $srams]
    if {$sram_mean ne "" && $station_mean ne ""} {
        result skew/srams/$corner 1 [format "SRAM clock pins %+.3f ns from the mean of the partitions' top stations, %+.3f ns from all core_clk registers" \
            [expr {$sram_mean - $station_mean}] [expr {$sram_mean - $mean_of(core_clk)}]]
    }
}
close $table

exit [expr {$failures ? 1 : 0}]
