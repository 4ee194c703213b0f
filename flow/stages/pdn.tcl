# Power grid
source flow/lib/openroad.tcl

read_kit
open_stage 2_floorplan

source flow/$block_name/pdn.tcl

# Every supply pin on its net, and every net reaching the grid
connect_supplies
check_supplies
write_stage 2_pdn
