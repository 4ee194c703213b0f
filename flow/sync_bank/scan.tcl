# Top-level scan chains
# The top's own chains are the last two scan port pairs; the others pass through the partitions in the RTL.
# The first takes every reg_clk flop, then one lockup latch, then the west share of the core_clk flops, and
# the second takes the rest, so that both hold the same number of flops.
set in_ports [lrange [ports_matching {scan_in*}] end-1 end]
set out_ports [lrange [ports_matching {scan_out*}] end-1 end]

set register_flops {}
set core_flops {}
foreach inst [scan_flops] {
    set clock [[clock_root [[$inst findITerm CLK] getNet]] getName]
    switch $clock {
        reg_clk { lappend register_flops $inst }
        core_clk { lappend core_flops $inst }
        default { error "scan: [$inst getName] is clocked by $clock" }
    }
}
set placed {}
foreach inst $core_flops {
    lappend placed [list $inst [lindex [instance_centre $inst] 0]]
}
set core_flops [lmap item [lsort -real -index 1 $placed] {lindex $item 0}]
set share [expr {([llength $register_flops] + [llength $core_flops] + 1) / 2}]
set west_share [expr {$share - [llength $register_flops]}]
set chains [list \
    [concat [serpentine $register_flops 0 west] [serpentine [lrange $core_flops 0 [expr {$west_share - 1}]] 0 west]] \
    [serpentine [lrange $core_flops $west_share end] 0 west]]

# Reset synchronizers
# Each first stage must feed its second stage and nothing else, so the second stage follows it in the chain,
# and no chain ends on a first stage.
foreach prefix $reset_synchronizers {
    set stages {}
    foreach inst [concat $register_flops $core_flops] {
        if {[string match $prefix/* [$inst getName]]} {
            lappend stages $inst
        }
    }
    if {[llength $stages] != 2} {
        error "scan: [llength $stages] flops in $prefix, 2 expected"
    }
    lassign $stages first second
    if {[[$first findITerm Q] getNet] ne [[$second findITerm D] getNet]} {
        lassign $stages second first
    }
    set chains [lmap chain $chains {
        set at [lsearch -exact $chain $first]
        if {$at < 0} {
            set chain
        } else {
            linsert [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $chain $second] $first] $at $first $second
        }
    }]
}

foreach in_port $in_ports out_port $out_ports chain $chains {
    if {[llength $chain] > $scan_chain_limit} {
        error "scan: [llength $chain] flops on $in_port is over $scan_chain_limit"
    }
    stitch_chain $in_port $out_port $chain
}
remove_idle_ties
