# Correlator bank, scan shift mode

# Clocks at the tester's rate
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name reg_clk -period 50.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test mode
# Both test pins are held high for the whole of shift: scan_en selects the chains and opens the clock
# gates, and scan_mode hands the resets to the tester.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# The tester holds both resets inactive while it shifts, or every chain would be cleared.
set_case_analysis 1 [get_ports {core_rst_n reg_rst_n}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so its delays take 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# Port drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_transition 1.5 [current_design]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set register [at_mean_arrival reg_clk]

# Scan chains
set_input_delay -max 10.0 {*}$core [get_ports {scan_in*}]
set_input_delay -min 0.0 {*}$core [get_ports {scan_in*}]
set_output_delay -max 10.0 {*}$core [get_ports {scan_out*}]
set_output_delay -min 0.0 {*}$core [get_ports {scan_out*}]

# Functional ports keep their functional budgets
set_input_delay -max 5.3 {*}$core [get_ports {smp_*}]
set_input_delay -min 0.0 {*}$core [get_ports {smp_*}]
set_output_delay -max 6.0 {*}$core [get_ports {lock_*}]
set_output_delay -min 0.0 {*}$core [get_ports {lock_*}]
set rewind_inputs [get_ports {rwd_req_valid rwd_req_addr* rwd_req_len* rwd_ready}]
set rewind_outputs [get_ports {rwd_req_ready rwd_valid rwd_data* rwd_last rwd_err}]
set_input_delay -max 6.7 {*}$core $rewind_inputs
set_input_delay -min 0.0 {*}$core $rewind_inputs
set_output_delay -max 6.7 {*}$core $rewind_outputs
set_output_delay -min 0.0 {*}$core $rewind_outputs
set register_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set register_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp* irq}]
set_input_delay -max 14.5 {*}$register $register_inputs
set_input_delay -min 0.0 {*}$register $register_inputs
set_output_delay -max 14.5 {*}$register $register_outputs
set_output_delay -min 0.0 {*}$register $register_outputs
