// Offset removal, gain and saturation for one bin's soft value.
// The sample arrives already multiplied by the deviation gain, and the bin subtracts its own
// offset times the gain, which is held in a register because the configuration is static.
// Dividing by 16 and clamping to -7..+7 gives the 4-bit soft value, registered every cycle.
module bin_slicer #(
    parameter BIN = 0
) (
    input  wire               clk,
    input  wire signed [13:0] sample_gain,
    input  wire signed [13:0] base_gain,
    input  wire signed [13:0] step_gain,
    output reg  signed [3:0]  soft
);

    localparam signed [3:0] BIN_INDEX = BIN;

    // Scaled offset of this bin
    wire signed [16:0] base_wide = {{3{base_gain[13]}}, base_gain};
    wire signed [16:0] step_wide = {{3{step_gain[13]}}, step_gain};
    wire signed [16:0] index_wide = {{13{BIN_INDEX[3]}}, BIN_INDEX};
    reg  signed [16:0] offset_gain;

    always @(posedge clk) begin
        offset_gain <= base_wide + index_wide * step_wide;
    end

    // Difference and saturation
    wire signed [17:0] level = {{4{sample_gain[13]}}, sample_gain} - {offset_gain[16], offset_gain};
    wire signed [13:0] scaled = level[17:4];
    wire above = scaled > 14'sd7;
    wire below = scaled < -14'sd7;

    always @(posedge clk) begin
        if (above) begin
            soft <= 4'sd7;
        end else if (below) begin
            soft <= -4'sd7;
        end else begin
            soft <= scaled[3:0];
        end
    end

endmodule
