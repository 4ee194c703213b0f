# Repair and detailed placement
source flow/lib/openroad.tcl

read_kit
open_stage 3_global_place
read_constraints func
set_routing_rc

estimate_parasitics -placement
repair_design
connect_supplies

# Legalisation
# Cells that break the kit's npc.2 rule beside some neighbours get a site of room on each side.
set_placement_padding -masters $padded_cells -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies placed

estimate_parasitics -placement
report_checks -path_delay max -format full_clock_expanded -digits 3 > $build/reports/3_place_setup.txt
write_stage 3_place 1
report_congestion 3_place
