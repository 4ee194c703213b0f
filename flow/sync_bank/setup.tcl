# Top-level settings by stage

set top sync_bank
set thread_count 4
set build_root [file dirname $::env(BUILD_DIR)]
set partition correlator
set sram sky130_sram_2kbyte_1rw1r_32x512_8

# Synthesis
# The partition is a black box here, and the SRAM comes from its run-time view.
set flatten 0
set black_box_files {rtl/correlator.v}
set synth_liberty [list $build_root/sram/$sram.lib]
set abc_delay_ps 10000

# Scan
# The first stages of the reset synchronizers are kept next to their second stages in the chains.
set scan_enable_port scan_en
set scan_chain_limit 2000
set reset_synchronizers {u_clock_reset_control/u_core_reset u_clock_reset_control/u_reg_reset}

# Floorplan
# The core holds the top's cells, SRAMs and partitions at the target utilisation, as a 4:1 strip. The
# cells grow by the taps and buffers measured at the first placement; taps alone add about a third,
# since the rows outside the macros are long and sparsely used.
set target_utilisation 0.46
set placement_growth 1.40
set core_aspect 0.25
set core_margin {10.12 10.88}

# Partition row on the south edge, west to east from about 0.5 mm
set partition_start 500.0
set partition_channel 20.24

# SRAM block east of the row: a column gap of 60 um and rows about 200 um apart. A top edge 0.8 um
# above a multiple of 6.9 um routed where others overflowed, so both rows' top edges follow that grid.
set sram_column_gap 60.26
set sram_row_gap 200.0
set sram_south_channel 60.0
set sram_east_channel 30.36
set sram_edge_grid 6.9
set sram_edge_offset 0.8
set macro_halo 4.0

# Pins by edge: each group starts at its fraction of the edge (from the west, or from the south on the
# west edge) or after the group before it.
set pin_tracks 4
set pin_rows {
    south met2 0.01 {smp_* lock_*}
    north met2 0.82 {rwd_*}
    west  met3 0.20 {scan_*}
    west  met3 0.55 {core_clk core_rst_n reg_clk reg_rst_n}
    west  met3 0.60 {s_axi_* irq}
}

# Port buffers go beside their pins after global placement, and the SRAMs' capture registers beside
# theirs before it.
set port_buffers_beside_pins 1
set capture_macros [list $sram]

# Each partition input but the clock gets a buffer within this many um of its pin, in one of three rows.
set partition_clock_pins {core_clk}
set pin_buffer_rows 3
set pin_buffer_reach 40.0

# Routing layers
set min_routing_layer met1
set min_clock_layer met3
set max_routing_layer met5

# Macros and their views by corner
# The SRAM has a typical view only, which serves every corner.
set macro_lef [list $build_root/sram/$sram.lef $build_root/$partition/$partition.lef]
set macro_liberty {}
foreach corner $corners {
    dict set macro_liberty $corner [list $build_root/sram/$sram.lib $build_root/$partition/${partition}_$corner.lib]
}
# The partition's output budgets by corner, at which the repair sessions time its outputs
set partition_budgets {}
foreach corner $corners {
    dict set partition_budgets $corner $build_root/$partition/${partition}_$corner.budget
}

# Power grid
set rail_strap_width 1.6
set rail_strap_pitch 80.0
set row_strap_width 10.0
set row_straps 7
set band_strap_width 3.2
set band_straps 5

# Placement
# Global placement here is timing driven only. Its routability mode spreads each net's demand over
# the macros, whose tiles have no capacity below met5, and then inflates cells for congestion that
# the global router doesn't find.
set place_density 0.60
set routability_driven 0

# Spare cells
# Every cell of a unit lies within spare_reach um of a group, and within spare_control_reach for control
# logic. The band's own cells are its port, repeater and station buffers.
set spare_reach 400.0
set spare_control_reach 150.0
set spare_control_cover 0.67
set spare_clock core_clk
set spare_edge_clearance 8.0
set spare_capture_rows 3
set spare_chain_clearance 8.0
set spare_units {
    {input_station      control {{^u_input_station/}} {}}
    {history_controller control {{^u_history_controller/} {^u_history_ram_\d/}} {}}
    {rewind_engine      control {{^u_rewind_engine/}} {}}
    {winner_select      control {{^u_winner_select/}} {}}
    {register_block     control {{^u_register_block/} {^u_core_commands/} {^u_core_events/} {^u_clock_reset_control/}} {}}
    {island_0           control {{^u_island_0/}} {}}
    {island_1           control {{^u_island_1/}} {}}
    {island_2           control {{^u_island_2/}} {}}
    {island_3           control {{^u_island_3/}} {}}
    {band               logic   {{^[^/]+$}} {}}
}

# Every scan output has its arcs, since the chains are stitched in global placement.
set unstitched_scan {}

# Clock trees and timing repair
# The SRAM station stands at the west mouth of the SRAM block's middle channel, beside the history
# controller. Taps are balanced with clkbuf_8 stages of about 0.22 ns each at the slow corner.
set sram_station_inset 40.0
set sram_clock_buffer sky130_fd_sc_hd__clkbuf_8
set clock_delay_buffer sky130_fd_sc_hd__clkbuf_8
set clock_delay_stage_ns 0.22
set repair_corners {ss_100C_1v60 ff_n40C_1v95}
set setup_margin 0.10
set hold_margin 0.12
set hold_buffer_percent 20

# Global route
# Layer adjustments leave room on met1 and met2 for pin access.
set route_adjustments {met1 0.6 met2 0.45 met3 0.2 met4 0.15 met5 0.15}

# Detailed route
# Each round of antenna repair after it costs another detailed route.
set route_iterations 64
set antenna_rounds 3
