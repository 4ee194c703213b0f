# Correlator partition settings by stage

set top correlator

# Synthesis
set flatten 1
set black_box_files {}
set synth_liberty {}
# ABC times only the gates between registers. It leaves out clock-to-Q, setup, uncertainty, the 5%
# derate and wires, about a quarter of the 13.333 ns period, so it gets a 10 ns target.
set abc_delay_ps 10000

# Scan
# Chains are serpentines through bands of six rows.
set scan_enable_port scan_en
set scan_chain_limit 2000
set scan_band 16.32

# Floorplan
# The outline is fixed in floorplan.tcl at the RTL freeze's figures. These are its margins to the core.
set core_margin {5.52 5.44}

# Pins, all on the north edge, west to east in this order
set pin_layer met2
set pin_tracks 6
set pin_groups {
    {res_*}
    {core_clk rst_n}
    {smp_*}
    {cfg_*}
    {scan_*}
}
set pin_group_start {0.04 0.50 0.53 0.62 0.90}

# Port buffers go beside their pins after global placement (a far scan input buffer left a long port net
# that the route stage's antenna repair loaded with diodes ahead of the buffer).
set port_buffers_beside_pins 1
set capture_macros {}

# Routing layers
set min_routing_layer met1
set min_clock_layer met3
set max_routing_layer met4

# Macros and their views by corner
set macro_lef {}
set macro_liberty {}

# Power grid
set supply_pin_layer met4
set strap_width 1.6
set strap_pitch 80.0

# Placement
set place_density 0.62
set routability_driven 1
set unstitched_scan {}

# Spare cells
# Every register of a unit lies within spare_reach um of a group, and within spare_control_reach for control
# logic. Units are found by their registers' output nets, since the flat netlist keeps no other names.
set spare_reach 200.0
set spare_control_reach 100.0
set spare_control_cover 0.75
set spare_clock core_clk
set spare_edge_clearance 8.0
set spare_capture_rows 3
set spare_chain_clearance 8.0
set spare_units {
    {result        control {} {{^(best|finalist|score|group|line|product)_}}}
    {local_best    control {} {{^u_local_best\.}}}
    {configuration control {} {{^(base_gain|base_wide|data_wide|dev_gain|offset_step|sync_word|sync_len|length_mask|sample_count|in_)}}}
    {bin_0         logic   {} {{^g_bin\\?\[0\\?\]\.}}}
    {bin_1         logic   {} {{^g_bin\\?\[1\\?\]\.}}}
    {bin_2         logic   {} {{^g_bin\\?\[2\\?\]\.}}}
    {bin_3         logic   {} {{^g_bin\\?\[3\\?\]\.}}}
    {bin_4         logic   {} {{^g_bin\\?\[4\\?\]\.}}}
    {bin_5         logic   {} {{^g_bin\\?\[5\\?\]\.}}}
}

# Clock tree and timing repair
# Setup is repaired at the slow corner and hold at the fast one, in one session with both. The hold
# margin covers the difference between the flow's estimate and sign-off's extraction.
set repair_corners {ss_100C_1v60 ff_n40C_1v95}
set setup_margin 0.10
set hold_margin 0.12
set hold_buffer_percent 20

# Global route
# Layer adjustments leave room on met1 and met2 for pin access, which halves detailed routing time.
set route_adjustments {met1 0.6 met2 0.45 met3 0.2 met4 0.15}

# Detailed route
# Each round of antenna repair after it costs another detailed route.
set route_iterations 64
set antenna_rounds 2

# Timing views
# Clock pin slew at each corner, the largest that the top's pin buffers deliver (run partition-views-1)
set clock_pin_slew {ss_100C_1v60 0.34 tt_025C_1v80 0.20 ff_n40C_1v95 0.14}
