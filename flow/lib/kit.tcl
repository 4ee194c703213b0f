# sky130hd kit settings shared by yosys and openroad sessions

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef

# Corners
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set slow_corner ss_100C_1v60

proc cell_liberty {corner} {
    return $::cell_lib_dir/sky130_fd_sc_hd__$corner.lib
}

# Cells
set site unithd
set site_width 0.46
set row_height 2.72
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell sky130_fd_sc_hd__conb_1
set port_buffer_cell sky130_fd_sc_hd__buf_4

# Spare group: each name with its count; a tie cell comes with every group
set spare_mix {
    inv_2 2 nand2_2 2 nor2_2 2 a21oi_2 1 o21ai_2 1 mux2_2 1 xor2_2 1 buf_8 1 sdfrtp_1 2
}

# Cells whose npc shapes break the kit's npc.2 spacing next to some neighbours (conb_1 beside o21ai_0 or
# and3_1, and2_0 right of a21boi_0) get a site of room on each side at every legalisation.
set padded_cells {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}
set port_driver sky130_fd_sc_hd__buf_2
set dont_use_cells {
    sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8
    sky130_fd_sc_hd__lpflow_*
}

# Layers and supplies
set power_net VDD
set ground_net VSS

# Wire RC by corner
# Resistance per um is the kit's calibre extraction rule at minimum width (max rules at the slow corner, min at
# the fast one), which sign-off extracts with. Capacitance is the platform's correlated value scaled by the same
# rules' max or min over nominal at three times minimum spacing, because the rules' single-layer tables leave
# out the layers around a wire.
set layer_rc {
    ss_100C_1v60 {li1 {9.098e-2 1.05} met1 {1.665e-3 1.08} met2 {1.665e-3 1.09} met3 {2.322e-4 0.99} met4 {2.322e-4 1.02} met5 {2.416e-5 1.10}}
    tt_025C_1v80 {li1 {6.845e-2 1.00} met1 {1.238e-3 1.00} met2 {1.238e-3 1.00} met3 {1.709e-4 1.00} met4 {1.709e-4 1.00} met5 {1.887e-5 1.00}}
    ff_n40C_1v95 {li1 {5.114e-2 0.92} met1 {9.367e-4 0.90} met2 {9.367e-4 0.91} met3 {1.270e-4 0.85} met4 {1.270e-4 0.88} met5 {1.436e-5 0.96}}
}
set extraction_rules {
    ss_100C_1v60 max
    tt_025C_1v80 nom
    ff_n40C_1v95 min
}
proc extraction_rules {corner} {
    return $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $::extraction_rules $corner].calibre
}

# Clock tree, antenna, decap and filler cells
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set diode_cell sky130_fd_sc_hd__diode_2
set decap_cells {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3}
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# Lockup latch for a chain that changes clock
set lockup_latch sky130_fd_sc_hd__dlxtn_1
