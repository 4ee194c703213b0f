// Offset removal and saturation for one bin's soft value.
// The bin offset times the deviation gain is held in a register, since the configuration is
// static. Every cycle the registered sample product loses that offset product and is divided by
// 16 and clamped to -7..+7, and the result goes straight into the delay line.
module bin_slicer #(
    parameter BIN = 0
) (
    input  wire               clk,
    input  wire signed [13:0] base_gain,
    input  wire signed [13:0] step_gain,
    input  wire signed [13:0] sample_gain,
    output reg  signed [3:0]  soft_value
);

    localparam signed [3:0] BIN_INDEX = BIN;

    // Offset times gain
    wire signed [16:0] base_wide = {{3{base_gain[13]}}, base_gain};
    wire signed [16:0] step_wide = {{3{step_gain[13]}}, step_gain};
    wire signed [16:0] index_wide = {{13{BIN_INDEX[3]}}, BIN_INDEX};
    wire signed [16:0] offset_sum = base_wide + index_wide * step_wide;
    wire               offset_high = !offset_sum[16] && (offset_sum[15:13] != 3'b000);
    wire               offset_low = offset_sum[16] && (offset_sum[15:13] != 3'b111);

    // A sample product lies within -8064..8001, so an offset product beyond 14 bits saturates
    // every sample either way. Clamping it keeps the result exact and the sample path narrow.
    reg signed [13:0] offset_gain;

    always @(posedge clk) begin
        if (offset_high) begin
            offset_gain <= 14'sh1FFF;
        end else if (offset_low) begin
            offset_gain <= -14'sh2000;
        end else begin
            offset_gain <= offset_sum[13:0];
        end
    end

    // Difference and saturation
    wire signed [14:0] level = {sample_gain[13], sample_gain} - {offset_gain[13], offset_gain};
    wire signed [10:0] scaled = level[14:4];

    always @* begin
        if (scaled > 11'sd7) begin
            soft_value = 4'sd7;
        end else if (scaled < -11'sd7) begin
            soft_value = -4'sd7;
        end else begin
            soft_value = scaled[3:0];
        end
    end

endmodule
