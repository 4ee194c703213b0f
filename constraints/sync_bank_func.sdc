# Correlator bank, functional mode

# Clocks
# reg_clk is core_clk divided by two at the clock controller, so its rising edges meet every other
# core_clk rising edge. Crossings between the two are timed as ordinary single-cycle paths.
create_clock -name core_clk -period 13.333 [get_ports core_clk]
create_clock -name reg_clk -period 26.666 -waveform {0 13.333} [get_ports reg_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test mode
# scan_mode is low in functional operation, so the resets come from their synchronizers and not
# straight from the pins.
set_case_analysis 0 [get_ports scan_mode]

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

# Slew
# The SRAM's addr0, addr1 and wmask0 pins carry a 0.04 ns limit that no cell meets. The flow reads a
# copy of its view without that limit, and these pins are held to the design's limit below.
set_max_transition 1.5 [current_design]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set register [at_mean_arrival reg_clk]

# Sample input from the demodulator
set_input_delay -max 5.3 {*}$core [get_ports {smp_*}]
set_input_delay -min 0.0 {*}$core [get_ports {smp_*}]

# Lock output to the demodulator
set_output_delay -max 6.0 {*}$core [get_ports {lock_*}]
set_output_delay -min 0.0 {*}$core [get_ports {lock_*}]

# Rewind port to the packet handler
set rewind_inputs [get_ports {rwd_req_valid rwd_req_addr* rwd_req_len* rwd_ready}]
set rewind_outputs [get_ports {rwd_req_ready rwd_valid rwd_data* rwd_last rwd_err}]
set_input_delay -max 6.7 {*}$core $rewind_inputs
set_input_delay -min 0.0 {*}$core $rewind_inputs
set_output_delay -max 6.7 {*}$core $rewind_outputs
set_output_delay -min 0.0 {*}$core $rewind_outputs

# Register interface from the fabric bridge, on reg_clk
set register_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set register_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp* irq}]
set_input_delay -max 14.5 {*}$register $register_inputs
set_input_delay -min 0.0 {*}$register $register_inputs
set_output_delay -max 14.5 {*}$register $register_outputs
set_output_delay -min 0.0 {*}$register $register_outputs

# Resets
# core_rst_n and reg_rst_n are asynchronous and reach only their reset synchronizers, whose first stage
# absorbs any timing. A bound keeps the pin-to-synchronizer wires short, and there is no hold to meet.
set_max_delay -ignore_clock_latency 5.0 -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# Scan
# No case analysis on scan_en here, so that the flow also repairs hold on the shift paths. The scan
# pins take the share of the period that the tester takes in shift (10 of 50 ns).
set_input_delay -max 2.7 {*}$core [get_ports {scan_en scan_in*}]
set_input_delay -min 0.0 {*}$core [get_ports {scan_en scan_in*}]
set_output_delay -max 2.7 {*}$core [get_ports {scan_out*}]
set_output_delay -min 0.0 {*}$core [get_ports {scan_out*}]
