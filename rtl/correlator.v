`include "correlator_config.vh"

// Correlator partition: one symbol-rate and deviation hypothesis searched over NUM_BINS offset bins.
// Each sample is multiplied once by the deviation gain, then every bin removes its own offset,
// saturates a 4-bit soft value into its delay line and correlates the sync word at taps eight
// samples apart. The best bin of each sample leaves eight cycles after the sample arrived, but only
// once the delay line holds a full sync word of samples since the last start of frame or reset.
module correlator #(
    parameter NUM_BINS = `CORRELATOR_NUM_BINS
) (
    input  wire                                core_clk,
    input  wire                                rst_n,

    input  wire                                smp_valid,
    input  wire                                smp_sof,
    input  wire [7:0]                          smp_data,
    input  wire [16:0]                         smp_tag,

    input  wire [31:0]                         cfg_sync_word,
    input  wire [4:0]                          cfg_sync_len,
    input  wire [5:0]                          cfg_dev_gain,
    input  wire [7:0]                          cfg_offset_base,
    input  wire [7:0]                          cfg_offset_step,

    output reg                                 res_valid,
    output reg  [2:0]                          res_bin,
    output reg  [8:0]                          res_score,
    output reg  [16:0]                         res_tag,

    input  wire                                scan_en,
    input  wire                                scan_mode,
    input  wire [`CORRELATOR_SCAN_CHAINS-1:0]  scan_in,
    output wire [`CORRELATOR_SCAN_CHAINS-1:0]  scan_out
);

    // Chains are stitched at scan insertion
    assign scan_out = {`CORRELATOR_SCAN_CHAINS{1'b0}};

    // Stream port registers
    reg        in_valid;
    reg        in_sof;
    reg [7:0]  in_data;
    reg [16:0] in_tag;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= smp_valid;
        end
    end

    always @(posedge core_clk) begin
        in_sof <= smp_sof;
        in_data <= smp_data;
        in_tag <= smp_tag;
    end

    // Configuration port registers
    reg [31:0] sync_word;
    reg [4:0]  sync_len;
    reg [5:0]  dev_gain;
    reg [7:0]  offset_base;
    reg [7:0]  offset_step;

    always @(posedge core_clk) begin
        sync_word <= cfg_sync_word;
        sync_len <= cfg_sync_len;
        dev_gain <= cfg_dev_gain;
        offset_base <= cfg_offset_base;
        offset_step <= cfg_offset_step;
    end

    // Offset base and step times gain
    wire signed [13:0] gain_wide = {8'd0, dev_gain};
    wire signed [13:0] base_wide = {{6{offset_base[7]}}, offset_base};
    wire signed [13:0] step_wide = {{6{offset_step[7]}}, offset_step};
    reg  signed [13:0] base_gain;
    reg  signed [13:0] step_gain;

    always @(posedge core_clk) begin
        base_gain <= base_wide * gain_wide;
        step_gain <= step_wide * gain_wide;
    end

    // Tap weights
    wire [31:0] length_mask = ~(32'hFFFF_FFFE << sync_len);
    reg  [31:0] tap_enable;
    reg  [31:0] tap_invert;
    reg  [5:0]  negative_count;

    function [5:0] count_ones;
        input [31:0] bits;
        integer position;
        begin
            count_ones = 6'd0;
            for (position = 0; position < 32; position = position + 1) begin
                count_ones = count_ones + {5'd0, bits[position]};
            end
        end
    endfunction

    always @(posedge core_clk) begin
        tap_enable <= length_mask;
        tap_invert <= length_mask & ~sync_word;
        negative_count <= count_ones(tap_invert);
    end

    // Warm-up count, restarted by sof on a valid sample
    reg  [7:0] sample_count;
    wire [7:0] count_step = (sample_count == 8'd255) ? sample_count : sample_count + 8'd1;
    wire [7:0] next_count = in_sof ? 8'd1 : count_step;
    wire       warm = next_count > {sync_len, 3'b000};

    always @(posedge core_clk) begin
        if (!rst_n) begin
            sample_count <= 8'd0;
        end else if (in_valid) begin
            sample_count <= next_count;
        end
    end

    // Sample times gain
    wire signed [13:0] data_wide = {{6{in_data[7]}}, in_data};
    reg  signed [13:0] sample_gain;

    always @(posedge core_clk) begin
        sample_gain <= data_wide * gain_wide;
    end

    // Valid and result pipeline
    reg        product_valid;
    reg        product_emit;
    reg        line_emit;
    reg        group_emit;
    reg        score_emit;
    reg        finalist_emit;
    reg        best_emit;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            product_emit <= 1'b0;
            line_emit <= 1'b0;
            group_emit <= 1'b0;
            score_emit <= 1'b0;
            finalist_emit <= 1'b0;
            best_emit <= 1'b0;
        end else begin
            product_valid <= in_valid;
            product_emit <= in_valid & warm;
            line_emit <= product_emit;
            group_emit <= line_emit;
            score_emit <= group_emit;
            finalist_emit <= score_emit;
            best_emit <= finalist_emit;
        end
    end

    // Tag pipeline
    reg [16:0] product_tag;
    reg [16:0] line_tag;
    reg [16:0] group_tag;
    reg [16:0] score_tag;
    reg [16:0] finalist_tag;
    reg [16:0] best_tag;

    always @(posedge core_clk) begin
        product_tag <= in_tag;
        line_tag <= product_tag;
        group_tag <= line_tag;
        score_tag <= group_tag;
        finalist_tag <= score_tag;
        best_tag <= finalist_tag;
    end

    // Offset bins
    wire [9*NUM_BINS-1:0] scores;

    genvar bin;
    generate
        for (bin = 0; bin < NUM_BINS; bin = bin + 1) begin : g_bin
            correlator_bin #(
                .BIN (bin)
            ) u_bin (
                .clk            (core_clk),
                .scan_en        (scan_en),
                .base_gain      (base_gain),
                .step_gain      (step_gain),
                .sample_gain    (sample_gain),
                .shift          (product_valid),
                .tap_enable     (tap_enable),
                .tap_invert     (tap_invert),
                .negative_count (negative_count),
                .score          (scores[9*bin +: 9])
            );
        end
    endgenerate

    // Best bin
    wire [2:0] best_bin;
    wire [8:0] best_score;

    local_best #(
        .NUM_BINS (NUM_BINS)
    ) u_local_best (
        .clk        (core_clk),
        .scores     (scores),
        .best_bin   (best_bin),
        .best_score (best_score)
    );

    // Result port registers
    always @(posedge core_clk) begin
        if (!rst_n) begin
            res_valid <= 1'b0;
        end else begin
            res_valid <= best_emit;
        end
    end

    // Result fields hold while res_valid is low, a reset cycle included
    always @(posedge core_clk) begin
        if (best_emit && rst_n) begin
            res_bin <= best_bin;
            res_score <= best_score;
            res_tag <= best_tag;
        end
    end

endmodule
