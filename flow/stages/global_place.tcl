# Global placement and scan stitching
source flow/lib/openroad.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl

read_kit
open_stage 2_pdn
read_constraints func
set_routing_rc

# Port buffers
# Every port that switches gets a buffer of its own next to the pin.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
connect_supplies

# Macro output capture registers
# They are fixed for global placement only. Later legalisation moves them as any other cell, so that a
# register that timing repair resizes moves aside rather than overlapping a neighbour (a resized one overlapped
# an antenna diode in the ECO of clean-signoff-4).
set captures {}
if {[llength $capture_macros]} {
    set captures [place_macro_captures $capture_macros]
}

if {$routability_driven} {
    global_placement -timing_driven -routability_driven -density $place_density
} else {
    global_placement -timing_driven -density $place_density
}

foreach inst $captures {
    $inst setPlacementStatus PLACED
}

# Spare groups go in before the chains, which take their flops like any other
insert_spares

# Scan chains by location
source flow/$block_name/scan.tcl

# Partition input buffers
if {[info exists partition_clock_pins]} {
    buffer_partition_inputs
}

# Timing-driven placement and scan add cells of their own, which need their supplies too
connect_supplies
if {$port_buffers_beside_pins} {
    place_port_buffers
}

estimate_parasitics -placement
check_constraints
write_stage 3_global_place 1
