# Skew between the core_clk and reg_clk pins that the crossings allow, at one corner and mode, across both levels
# Run by scripts/flat_checks.sh, one sta session for each mode and corner.

source scripts/flat_design.tcl
set mode $::env(MODE)
set out $::env(OUT)
set item $mode/$corner

load_flat_design
check_annotation $item $out/annotation_${mode}_$corner.txt
time_flat_design $item 0

# Worst path from one clock's registers to the other's
# Ports are left out: their budgets are timed against the clock of their own pin, whatever the other does.
proc crossing {from to side} {
    set paths [find_timing_paths -from [all_registers -clock $from] -to [all_registers -clock $to] \
        -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        return ""
    }
    set path [lindex $paths 0]
    # a path end's slack comes in the user's unit, ns
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        return ""
    }
    return [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set table [open $out/skew_${mode}_$corner.tsv w]
puts $table "from\tto\tcheck\tslack_ns\tstartpoint\tendpoint"
set slacks {}
foreach {from to} {core_clk reg_clk reg_clk core_clk} {
    foreach {check side} {setup max hold min} {
        set found [crossing $from $to $side]
        if {$found eq ""} {
            stop crossing/$item "no timed $check path from $from to $to"
        }
        dict set slacks $from,$check [lindex $found 0]
        puts $table [join [list $from $to $check {*}[lreplace $found 0 0 [format %.3f [lindex $found 0]]]] \t]
    }
}
close $table

# A reg_clk edge that comes late eats the hold margin into reg_clk and the setup margin out of it; an early
# one the other two. The slacks already hold the constraints' uncertainty.
set late [expr {min([dict get $slacks core_clk,hold], [dict get $slacks reg_clk,setup])}]
set early [expr {min([dict get $slacks reg_clk,hold], [dict get $slacks core_clk,setup])}]
result skew/$item [expr {$late >= 0 && $early >= 0}] [format \
    "reg_clk may lag core_clk by %.3f ns and lead it by %.3f ns at the pins (hold core_clk to reg_clk %.3f, setup reg_clk to core_clk %.3f, hold reg_clk to core_clk %.3f, setup core_clk to reg_clk %.3f)" \
    $late $early [dict get $slacks core_clk,hold] [dict get $slacks reg_clk,setup] \
    [dict get $slacks reg_clk,hold] [dict get $slacks core_clk,setup]]

exit [expr {$failures ? 1 : 0}]
