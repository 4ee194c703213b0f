# Global route, repair on its parasitics, and antenna repair
source flow/lib/openroad.tcl

# Global-router iterations at congestion for each round of antenna repair (see Antennas below)
set antenna_congestion_iterations 10

read_kit $repair_corners
open_stage 4_cts
set ::clock_tree_built 1
read_constraints func
set_routing_rc
set_placement_padding -masters $padded_cells -left 1 -right 1

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/reports/5_1_congestion.rpt -verbose

# Repair on global-route parasitics
# Each repair moves cells, so the moved nets are routed again before the next estimate.
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
connect_supplies
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
budget_partition_outputs
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin \
    -max_buffer_percent $hold_buffer_percent -verbose
global_route -start_incremental
connect_supplies
detailed_placement
global_route -end_incremental

# Partition input buffers that repair removed or moved
if {[info exists partition_clock_pins] && [buffer_partition_inputs]} {
    global_route -start_incremental
    connect_supplies
    detailed_placement
    global_route -end_incremental
}

# Antennas
# Each round's diodes and jumpers are legalised and their nets routed again by the global router, which works
# at congestion until none is left, up to the iterations of the last global_route call (50 by default). Where
# a round's new cells crowd a few global-route cells near the partitions' pins, those reroutes took from 62
# minutes (clean-signoff-29) to 3 h 26 min, the last ending on GRT-0232 with two cells one track over
# (clean-signoff-28 (a)). An empty incremental pass sets the rounds' reroutes to a few iterations, and any
# congestion left after them goes to the detailed router, which routed such a stage without a marker.
global_route -start_incremental
global_route -end_incremental -congestion_iterations $antenna_congestion_iterations -allow_congestion
repair_antennas $diode_cell -iterations 5 -ratio_margin 30 -allow_congestion
connect_supplies
check_placement -verbose
check_antennas -report_file $build/reports/5_1_antennas.txt

estimate_parasitics -global_routing
write_stage 5_1_global_route 1
