// Clock-gated shift register of one bin's soft values, one entry per valid sample
module bin_delay_line (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         shift,
    input  wire [3:0]   soft_value,
    output wire [127:0] taps
);

    localparam DEPTH = 249;

    wire line_clk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (shift),
        .test_enable (scan_en),
        .gated_clk   (line_clk)
    );

    // Entry 0 is the newest sample
    reg [4*DEPTH-1:0] line;

    always @(posedge line_clk) begin
        line <= {line[4*DEPTH-5:0], soft_value};
    end

    // Every eighth entry
    genvar tap;
    generate
        for (tap = 0; tap < 32; tap = tap + 1) begin : g_tap
            assign taps[4*tap +: 4] = line[32*tap +: 4];
        end
    endgenerate

endmodule
