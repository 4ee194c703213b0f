# Correlator partition, functional mode

# Core clock
create_clock -name core_clk -period 13.333 [get_ports core_clk]
set_clock_uncertainty -setup 0.4 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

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

# Stream in
set_input_delay -max 8.0 {*}$outside [get_ports {smp_*}]
set_input_delay -min 0.0 {*}$outside [get_ports {smp_*}]

# Configuration
set_input_delay -max 8.0 {*}$outside [get_ports {cfg_*}]
set_input_delay -min 0.0 {*}$outside [get_ports {cfg_*}]

# Reset, from a register in the resampler island
set_input_delay -max 8.0 {*}$outside [get_ports rst_n]
set_input_delay -min 0.0 {*}$outside [get_ports rst_n]

# Result out
# The top's result path has winner-select logic behind up to 3.3 mm of wire, so it takes 9 ns of the period,
# and the outputs hold 0.2 ns past the mean arrival for the result registers that the top clocks later.
set_output_delay -max 9.0 {*}$outside [get_ports {res_*}]
set_output_delay -min -0.20 {*}$outside [get_ports {res_*}]

# Scan
# No case analysis on scan_en here, so that the flow also repairs hold on the shift paths.
set_input_delay -max 8.0 {*}$outside [get_ports {scan_en scan_mode scan_in*}]
set_input_delay -min 0.0 {*}$outside [get_ports {scan_en scan_mode scan_in*}]
set_output_delay -max 8.0 {*}$outside [get_ports {scan_out*}]
set_output_delay -min 0.0 {*}$outside [get_ports {scan_out*}]
