# Floorplan: scan flops, outline, macros, pins and taps
source flow/lib/openroad.tcl
source flow/lib/scan.tcl

read_kit
open_netlist
read_constraints func

# Scan twins before the outline, which follows the cell area
swap_scan_flops $scan_enable_port

source flow/$block_name/floorplan.tcl
write_stage 2_floorplan
