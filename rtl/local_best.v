// Highest score over the bins in two register stages, the lowest bin winning a tie.
// The first stage makes two rounds of pairwise compares, which leaves one or two finalists for
// up to eight bins, and the second stage makes the last compare. In every compare the upper bin
// wins only on a strictly higher score.
module local_best #(
    parameter NUM_BINS = 6
) (
    input  wire                  clk,
    input  wire [9*NUM_BINS-1:0] scores,
    output reg  [2:0]            best_bin,
    output reg  signed [8:0]     best_score
);

    localparam PAIRS = (NUM_BINS + 1) / 2;
    localparam FINALISTS = (PAIRS + 1) / 2;

    // First round
    wire [9*PAIRS-1:0] pair_scores;
    wire [3*PAIRS-1:0] pair_bins;

    genvar pair;
    generate
        for (pair = 0; pair < PAIRS; pair = pair + 1) begin : g_pair
            localparam [2:0] LOWER = 2 * pair;
            localparam [2:0] UPPER = 2 * pair + 1;
            wire signed [8:0] lower_score = scores[18*pair +: 9];
            if (2 * pair + 1 < NUM_BINS) begin : g_compare
                wire signed [8:0] upper_score = scores[18*pair + 9 +: 9];
                wire take_upper = upper_score > lower_score;
                assign pair_scores[9*pair +: 9] = take_upper ? upper_score : lower_score;
                assign pair_bins[3*pair +: 3] = take_upper ? UPPER : LOWER;
            end else begin : g_pass
                assign pair_scores[9*pair +: 9] = lower_score;
                assign pair_bins[3*pair +: 3] = LOWER;
            end
        end
    endgenerate

    // Second round
    wire [9*FINALISTS-1:0] round_scores;
    wire [3*FINALISTS-1:0] round_bins;

    genvar finalist;
    generate
        for (finalist = 0; finalist < FINALISTS; finalist = finalist + 1) begin : g_round
            wire signed [8:0] lower_score = pair_scores[18*finalist +: 9];
            wire [2:0] lower_bin = pair_bins[6*finalist +: 3];
            if (2 * finalist + 1 < PAIRS) begin : g_compare
                wire signed [8:0] upper_score = pair_scores[18*finalist + 9 +: 9];
                wire [2:0] upper_bin = pair_bins[6*finalist + 3 +: 3];
                wire take_upper = upper_score > lower_score;
                assign round_scores[9*finalist +: 9] = take_upper ? upper_score : lower_score;
                assign round_bins[3*finalist +: 3] = take_upper ? upper_bin : lower_bin;
            end else begin : g_pass
                assign round_scores[9*finalist +: 9] = lower_score;
                assign round_bins[3*finalist +: 3] = lower_bin;
            end
        end
    endgenerate

    reg [9*FINALISTS-1:0] finalist_scores;
    reg [3*FINALISTS-1:0] finalist_bins;

    always @(posedge clk) begin
        finalist_scores <= round_scores;
        finalist_bins <= round_bins;
    end

    // Last compare
    generate
        if (FINALISTS == 2) begin : g_final
            wire signed [8:0] lower_score = finalist_scores[8:0];
            wire signed [8:0] upper_score = finalist_scores[17:9];
            wire take_upper = upper_score > lower_score;
            always @(posedge clk) begin
                best_score <= take_upper ? upper_score : lower_score;
                best_bin <= take_upper ? finalist_bins[5:3] : finalist_bins[2:0];
            end
        end else begin : g_single
            always @(posedge clk) begin
                best_score <= finalist_scores;
                best_bin <= finalist_bins;
            end
        end
    endgenerate

endmodule
