// One frequency-offset bin: slicer, delay line and sync-word correlation
module correlator_bin #(
    parameter BIN = 0
) (
    input  wire               clk,
    input  wire               scan_en,
    input  wire signed [13:0] base_gain,
    input  wire signed [13:0] step_gain,
    input  wire signed [13:0] sample_gain,
    input  wire               shift,
    input  wire [31:0]        tap_enable,
    input  wire [31:0]        tap_invert,
    input  wire [5:0]         negative_count,
    output wire signed [8:0]  score
);

    wire [3:0]   soft_value;
    wire [127:0] taps;

    bin_slicer #(
        .BIN (BIN)
    ) u_slicer (
        .clk         (clk),
        .base_gain   (base_gain),
        .step_gain   (step_gain),
        .sample_gain (sample_gain),
        .soft_value        (soft_value)
    );

    bin_delay_line u_delay_line (
        .clk     (clk),
        .scan_en (scan_en),
        .shift   (shift),
        .soft_value    (soft_value),
        .taps    (taps)
    );

    sync_correlation u_correlation (
        .clk            (clk),
        .taps           (taps),
        .tap_enable     (tap_enable),
        .tap_invert     (tap_invert),
        .negative_count (negative_count),
        .score          (score)
    );

endmodule
