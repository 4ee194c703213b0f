// Sync-word correlation of one bin over 32 taps, in two register stages.
// A tap is passed, inverted or zeroed by its enable and invert bits. Inverting only flips the
// bits, so the +1 that completes each negation is added back once as the count of inverted taps.
// The first stage sums four groups of eight taps and the second adds the groups and that count.
module sync_correlation (
    input  wire              clk,
    input  wire [127:0]      taps,
    input  wire [31:0]       tap_enable,
    input  wire [31:0]       tap_invert,
    input  wire [5:0]        negative_count,
    output reg  signed [8:0] score
);

    // Weighted taps
    wire [127:0] terms;

    genvar tap;
    generate
        for (tap = 0; tap < 32; tap = tap + 1) begin : g_term
            wire [3:0] value = taps[4*tap +: 4] & {4{tap_enable[tap]}};
            assign terms[4*tap +: 4] = value ^ {4{tap_invert[tap]}};
        end
    endgenerate

    // Group sums of eight taps
    wire [27:0] group_sums;

    genvar group;
    generate
        for (group = 0; group < 4; group = group + 1) begin : g_group
            wire [55:0] term_wide;
            genvar member;
            for (member = 0; member < 8; member = member + 1) begin : g_member
                wire [3:0] term = terms[32*group + 4*member +: 4];
                assign term_wide[7*member +: 7] = {{3{term[3]}}, term};
            end
            wire [6:0] sum = term_wide[6:0]
                           + term_wide[13:7]
                           + term_wide[20:14]
                           + term_wide[27:21]
                           + term_wide[34:28]
                           + term_wide[41:35]
                           + term_wide[48:42]
                           + term_wide[55:49];
            reg [6:0] partial;
            always @(posedge clk) begin
                partial <= sum;
            end
            assign group_sums[7*group +: 7] = partial;
        end
    endgenerate

    // Final score
    wire [8:0] group_0 = {{2{group_sums[6]}}, group_sums[6:0]};
    wire [8:0] group_1 = {{2{group_sums[13]}}, group_sums[13:7]};
    wire [8:0] group_2 = {{2{group_sums[20]}}, group_sums[20:14]};
    wire [8:0] group_3 = {{2{group_sums[27]}}, group_sums[27:21]};
    wire [8:0] correction = {3'b000, negative_count};

    always @(posedge clk) begin
        score <= group_0 + group_1 + group_2 + group_3 + correction;
    end

endmodule
