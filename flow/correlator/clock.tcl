# Correlator partition clock tree
# core_clk enters at the middle of the north edge. Its sinks are the six bins' clock gates, each with
# 996 delay-line flops below it, and about 700 free-running flops, which hold the port registers.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -repair_clock_nets

# Gated bins against the free-running tree
# The tree builder balances the register tree to the latest bin with whole clkbuf_16 stages, which leaves the
# other bins 0.11 to 0.21 ns early at ss (clean-signoff-8). Each bin that is gate_balance_ns or more early gets a
# clock buffer ahead of its gate, the size that brings its mean nearest the free-running tree's.
set ::clock_tree_built 1
read_constraints func
proc tree_means {} {
    estimate_parasitics -placement
    set sums {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set key free
        regexp {g_bin\[(\d+)\]} [get_full_name [get_nets -of_objects $pin]] -> key
        dict lappend sums $key [get_property $pin arrival_max_rise]
    }
    return [dict map {key times} $sums {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
}
set means [tree_means]
set block [ord::get_db_block]
foreach bin [lsort -integer [lsearch -all -inline -not [dict keys $means] free]] {
    set deficit [expr {[dict get $means free] - [dict get $means $bin]}]
    if {$deficit < $gate_balance_ns} continue
    set gate [sta::find_instance "g_bin\[$bin\].u_bin.u_delay_line.u_clock_gate.u_cell"]
    if {$gate eq "NULL" || $gate eq ""} {
        error "clock: no clock gate for bin $bin"
    }
    set gate [sta::sta_to_db_inst $gate]
    set pin [$gate findITerm CLK]
    set source [$pin getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $gate_balance_buffers 0]] clock_gate_delay_$bin]
    set delayed [odb::dbNet_create $block clock_gate_delay_${bin}_out]
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $delayed
    $pin disconnect
    $pin connect $delayed
    lassign [$pin getAvgXY] ok x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set best ""
    foreach master $gate_balance_buffers {
        $buffer swapMaster [[ord::get_db] findMaster $master]
        set trial [tree_means]
        set off [expr {abs([dict get $trial free] - [dict get $trial $bin])}]
        if {$best eq "" || $off < [lindex $best 0]} {
            set best [list $off $master]
        }
    }
    $buffer swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    puts [format "clock: bin %d %.3f ns early, %s ahead of its gate leaves %.3f ns" $bin $deficit [lindex $best 1] [lindex $best 0]]
}
dict for {key mean} [tree_means] {
    puts [format "clock: %s mean arrival %.3f ns" [expr {$key eq "free" ? "free-running tree" : "bin $key"}] $mean]
}
