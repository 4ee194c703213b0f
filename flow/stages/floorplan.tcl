# Floorplan: outline, macros, pins and taps
source flow/lib/openroad.tcl

read_kit
open_netlist
read_constraints func

source flow/$block_name/floorplan.tcl
write_stage 2_floorplan
