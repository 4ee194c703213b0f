# Clock tree, then timing repair at the slow and fast corners
source flow/lib/openroad.tcl

read_kit $repair_corners
open_stage 3_place
read_constraints func
set_routing_rc
set_placement_padding -masters $padded_cells -left 1 -right 1

source flow/$block_name/clock.tcl
connect_supplies

# Port budgets follow the tree: the SDC is read again with propagated clocks and the new mean arrival.
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
report_clock_tree 4_cts_tree

budget_partition_outputs
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin \
    -max_buffer_percent $hold_buffer_percent -verbose
connect_supplies
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
write_stage 4_cts 1
