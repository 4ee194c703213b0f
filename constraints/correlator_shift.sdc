# Correlator partition, scan shift mode

# Core clock at the tester's rate
create_clock -name core_clk -period 50.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.4 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test mode
# Both test pins are held high for the whole of shift: scan_en selects the chains and opens the clock gates.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port drive and load
# The timing views are written without drivers, because write_timing_model counts a port's driver into every arc.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_max_transition 1.5 [current_design]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Scan chains
# The tester takes 10 ns of the period at the top's scan pins, and the top's wiring from its west edge to a
# partition's scan pins takes up to 3.7 mm more (5.4 ns at ss on the first routed top's repeaters), so a
# partition's scan pins take 20 ns of the 50 ns period.
set_input_delay -max 20.0 {*}$outside [get_ports {scan_in*}]
set_input_delay -min 0.0 {*}$outside [get_ports {scan_in*}]
set_output_delay -max 20.0 {*}$outside [get_ports {scan_out*}]
set_output_delay -min 0.0 {*}$outside [get_ports {scan_out*}]

# Functional ports keep their functional budgets
set_input_delay -max 8.0 {*}$outside [get_ports {smp_* cfg_* rst_n}]
set_input_delay -min 0.0 {*}$outside [get_ports {smp_* cfg_* rst_n}]
set_output_delay -max 9.0 {*}$outside [get_ports {res_*}]
set_output_delay -min -0.20 {*}$outside [get_ports {res_*}]
