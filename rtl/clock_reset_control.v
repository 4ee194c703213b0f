// Reset entry of both clock domains
module clock_reset_control (
    input  wire core_clk,
    input  wire reg_clk,
    input  wire core_rst_n,
    input  wire reg_rst_n,
    input  wire scan_mode,
    output wire core_rst_n_sync,
    output wire reg_rst_n_sync
);

    reset_synchronizer u_core_reset (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .scan_mode  (scan_mode),
        .rst_n_sync (core_rst_n_sync)
    );

    reset_synchronizer u_reg_reset (
        .clk        (reg_clk),
        .rst_n      (reg_rst_n),
        .scan_mode  (scan_mode),
        .rst_n_sync (reg_rst_n_sync)
    );

endmodule
