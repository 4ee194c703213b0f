# Correlator partition scan chains
# Every flop is on core_clk, the delay lines' gates included, so the chains need no lockup latch. Chain i takes
# the i-th of as many vertical strips of the core, each with an equal share of the flops.
set in_ports [ports_matching {scan_in*}]
set out_ports [ports_matching {scan_out*}]
set placed {}
foreach inst [scan_flops] {
    lappend placed [list $inst [lindex [instance_centre $inst] 0]]
}
set placed [lmap item [lsort -real -index 1 $placed] {lindex $item 0}]
set share [expr {int(ceil([llength $placed] / double([llength $in_ports])))}]
if {$share > $scan_chain_limit} {
    error "scan: $share flops a chain is over $scan_chain_limit"
}
foreach in_port $in_ports out_port $out_ports {
    stitch_chain $in_port $out_port [serpentine [lrange $placed 0 [expr {$share - 1}]] $scan_band north]
    set placed [lrange $placed $share end]
}
remove_idle_ties
