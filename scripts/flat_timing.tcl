# Flat timing across both levels for one mode at one corner, with the partition's port budgets in every placement
# Run by scripts/flat_checks.sh, one sta session for each mode and corner.

source scripts/flat_design.tcl
set mode $::env(MODE)
set out $::env(OUT)
set item $mode/$corner

load_flat_design
check_annotation $item $out/annotation_${mode}_$corner.txt

# Clock tree, constraints and both levels' parasitics again
time_flat_design $item

# Slack
foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack_cmd $side]
    if {abs($worst) > 1.0} {
        result $check/$item 0 "no timed path"
        continue
    }
    set worst [ns $worst]
    set total [ns [sta::total_negative_slack_cmd $side]]
    report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
        > $out/${check}_${mode}_$corner.rpt
    result $check/$item [expr {$worst >= 0}] [format "WNS %.3f ns, TNS %.3f ns" $worst $total]
}

# Partition budgets
# The port delays and uncertainties that the partition was closed against, from its own constraints of this mode
set partition_sdc constraints/${partition}_$mode.sdc
if {![file exists $partition_sdc]} {
    stop budgets/$item "$partition_sdc is missing"
}
set file [open $partition_sdc]
set rules {}
set uncertainty {}
foreach line [split [read $file] \n] {
    if {[regexp {^\s*set_(input|output)_delay\s+-(max|min)\s+([-0-9.]+)\s.*\[get_ports\s+\{?([^\]\}]+)\}?\]} $line -> direction side value patterns]} {
        lappend rules [list $direction $side $value $patterns]
    } elseif {[regexp {^\s*set_clock_uncertainty\s+-(setup|hold)\s+([0-9.]+)} $line -> check value]} {
        dict set uncertainty $check $value
    }
}
close $file
if {![llength $rules] || [dict size $uncertainty] != 2} {
    stop budgets/$item "no port delays or uncertainties read from $partition_sdc"
}
set period [get_property [get_clocks core_clk] period]

# Mean clock arrival at each placement's registers, as the partition's budgets count from it. With ideal
# clocks the budgets count from the clock edge itself.
set means {}
if {![[sta::find_clock core_clk] is_propagated]} {
    foreach instance $instances {
        dict set means $instance 0.0
    }
}
dict for {clock pins} [expr {[dict size $means] ? {} : [::clock_arrival::latencies]}] {
    if {$clock ne "core_clk"} continue
    dict for {pin corners} $pins {
        set name [get_full_name $pin]
        foreach instance $instances {
            if {[string match "$instance/*" $name]} {
                dict lappend means $instance [ns [lindex [dict values $corners] 0]]
            }
        }
    }
}

proc budget_of {port direction side} {
    set found ""
    foreach rule $::rules {
        lassign $rule rule_direction rule_side value patterns
        if {$rule_direction ne $direction || $rule_side ne $side} continue
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                set found $value
            }
        }
    }
    return $found
}

proc pin_time {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return ""
    }
    return $value
}

set table [open $out/budgets_$mode\_$corner.tsv w]
puts $table "instance\tport\tdirection\tside\tbudget_ns\tflat_ns\tmargin_ns"
foreach instance $instances {
    if {![dict exists $means $instance]} {
        result budgets/$item/$instance 0 "no registers of the clock core_clk found inside"
        continue
    }
    set values [dict get $means $instance]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    foreach direction {input output} {
        set checked 0
        set untimed 0
        set worst {max {} min {}}
        set failed {}
        foreach pin [get_pins $instance/*] {
            if {[get_property $pin direction] ne $direction} continue
            set port [string range [get_full_name $pin] [string length $instance/] end]
            set budget_max [budget_of $port $direction max]
            set budget_min [budget_of $port $direction min]
            if {$budget_max eq "" && $budget_min eq ""} continue
            set leaves [inside_pins $pin]
            if {![llength $leaves]} {
                incr untimed
                continue
            }
            set margins {}
            foreach leaf $leaves {
                if {$direction eq "input"} {
                    # Arrival at the first cell behind the pin, which includes the partition's own short
                    # wire from the pin: pessimistic for setup, optimistic for hold by that wire.
                    set late [pin_time $leaf arrival_max_rise]
                    set late_fall [pin_time $leaf arrival_max_fall]
                    set early [pin_time $leaf arrival_min_rise]
                    set early_fall [pin_time $leaf arrival_min_fall]
                    if {$late eq "" || $late_fall eq "" || $early eq "" || $early_fall eq ""} continue
                    set arrival_max [expr {max($late, $late_fall)}]
                    set arrival_min [expr {min($early, $early_fall)}]
                    if {$budget_max ne ""} {
                        dict set margins max [list [expr {$mean + $budget_max - $arrival_max}] $budget_max $arrival_max]
                    }
                    if {$budget_min ne ""} {
                        dict set margins min [list [expr {$arrival_min - $mean - $budget_min}] $budget_min $arrival_min]
                    }
                } else {
                    # Required time at the partition's driving cell, the outside path's share measured
                    # back from the same capture edge that the budget assumes.
                    set required_max ""
                    set required_min ""
                    foreach edge {rise fall} {
                        set late [pin_time $leaf arrival_max_$edge]
                        set late_slack [pin_time $leaf slack_max_$edge]
                        set early [pin_time $leaf arrival_min_$edge]
                        set early_slack [pin_time $leaf slack_min_$edge]
                        if {$late ne "" && $late_slack ne ""} {
                            set value [expr {$late + $late_slack}]
                            set required_max [expr {$required_max eq "" ? $value : min($required_max, $value)}]
                        }
                        if {$early ne "" && $early_slack ne ""} {
                            set value [expr {$early - $early_slack}]
                            set required_min [expr {$required_min eq "" ? $value : max($required_min, $value)}]
                        }
                    }
                    if {$required_max ne "" && $budget_max ne ""} {
                        set allowed [expr {$period + $mean - [dict get $uncertainty setup] - $budget_max}]
                        dict set margins max [list [expr {$required_max - $allowed}] $budget_max $required_max]
                    }
                    if {$required_min ne "" && $budget_min ne ""} {
                        set allowed [expr {$mean - $budget_min + [dict get $uncertainty hold]}]
                        dict set margins min [list [expr {$allowed - $required_min}] $budget_min $required_min]
                    }
                }
            }
            if {![dict size $margins]} {
                incr untimed
                continue
            }
            incr checked
            dict for {side entry} $margins {
                lassign $entry margin budget flat
                puts $table [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%.3f" $instance $port $direction $side $budget $flat $margin]
                if {$margin < 0} {
                    lappend failed "$port $side"
                }
                set current [dict get $worst $side]
                if {$current eq "" || $margin < [lindex $current 0]} {
                    dict set worst $side [list $margin $port]
                }
            }
        }
        set words {}
        foreach side {max min} {
            set entry [dict get $worst $side]
            if {$entry ne ""} {
                lappend words [format "worst %s margin %.3f ns at %s" [expr {$side eq "max" ? "setup" : "hold"}] {*}$entry]
            }
        }
        set text [format "%d pins against the mean clock arrival %.3f ns, %s" $checked $mean [join $words ", "]]
        if {$untimed} {
            append text ", $untimed untimed"
        }
        if {[llength $failed]} {
            append text ", [llength $failed] over budget, first [lrange $failed 0 3]"
        }
        result budgets/$item/$instance/[expr {$direction eq "input" ? "in" : "out"}] [expr {$checked > 0 && ![llength $failed]}] $text
    }
}
close $table

exit [expr {$failures ? 1 : 0}]
