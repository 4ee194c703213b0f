// Winner select: captures the four result buses, and in the next cycle applies the lock
// window rules to them and loads the lock register that drives the pins. Results of one
// cycle are taken in address order, the lower hypothesis first at one address, so a window
// can open, be improved upon and close within one cycle, with one strobe for the best.
module winner_select (
    input  wire        core_clk,
    input  wire        core_rst_n_sync,
    input  wire        search_en,
    input  wire        arm,
    input  wire [8:0]  cfg_threshold,

    input  wire        res0_valid,
    input  wire [2:0]  res0_bin,
    input  wire [8:0]  res0_score,
    input  wire [16:0] res0_tag,
    input  wire        res1_valid,
    input  wire [2:0]  res1_bin,
    input  wire [8:0]  res1_score,
    input  wire [16:0] res1_tag,
    input  wire        res2_valid,
    input  wire [2:0]  res2_bin,
    input  wire [8:0]  res2_score,
    input  wire [16:0] res2_tag,
    input  wire        res3_valid,
    input  wire [2:0]  res3_bin,
    input  wire [8:0]  res3_score,
    input  wire [16:0] res3_tag,

    output reg         lock_valid,
    output reg  [1:0]  lock_hyp,
    output reg  [2:0]  lock_bin,
    output reg  [8:0]  lock_score,
    output reg  [12:0] lock_addr,
    output reg  [3:0]  lock_phase,
    output reg         armed
);

    // result capture
    reg [3:0]  cap_valid;
    reg [11:0] cap_bin;
    reg [35:0] cap_score;
    reg [67:0] cap_tag;

    always @(posedge core_clk or negedge core_rst_n_sync) begin
        if (!core_rst_n_sync) begin
            cap_valid <= 4'd0;
            cap_bin   <= 12'd0;
            cap_score <= 36'd0;
            cap_tag   <= 68'd0;
        end else begin
            cap_valid <= {res3_valid, res2_valid, res1_valid, res0_valid};
            cap_bin   <= {res3_bin, res2_bin, res1_bin, res0_bin};
            cap_score <= {res3_score, res2_score, res1_score, res0_score};
            cap_tag   <= {res3_tag, res2_tag, res1_tag, res0_tag};
        end
    end

    // window state
    reg        search_on;
    reg        search_was_on;
    reg        window_open;
    reg [12:0] window_base;
    reg [3:0]  lock_offset;

    wire signed [8:0] threshold;
    wire signed [8:0] locked_score;

    assign threshold    = cfg_threshold;
    assign locked_score = lock_score;

    // per-result terms
    wire [3:0]  qualify;
    wire [3:0]  in_window;
    wire [3:0]  closes_window;
    wire [3:0]  beats_lock;
    wire [3:0]  opens;
    wire [3:0]  joins_open;
    wire [3:0]  closes_open;
    wire [3:0]  contender;
    wire [3:0]  winner;
    wire [15:0] window_offset;
    wire [15:0] open_offset;

    // pairwise terms, bit 4*i+j relates result i to result j
    wire [15:0] beats;
    wire [15:0] precedes;
    wire [15:0] near;
    wire [15:0] far;
    wire [63:0] distance_low;

    genvar i;
    genvar j;
    generate
        for (i = 0; i < 4; i = i + 1) begin : result
            wire signed [8:0] score;
            wire [12:0]       addr;
            wire [12:0]       offset;

            assign score  = cap_score[9*i +: 9];
            assign addr   = cap_tag[17*i+4 +: 13];
            assign offset = addr - window_base;

            assign qualify[i]       = cap_valid[i] & (score >= threshold);
            assign in_window[i]     = cap_valid[i] & (offset <= 13'd8);
            assign closes_window[i] = cap_valid[i] & ~offset[12] & (offset >= 13'd12);
            assign window_offset[4*i +: 4] = offset[3:0];

            // the locked result lies in the window, so offsets order the addresses
            assign beats_lock[i] = (score > locked_score) |
                                   ((score == locked_score) & (offset[3:0] < lock_offset)) |
                                   ((score == locked_score) & (offset[3:0] == lock_offset) & (i < lock_hyp));

            for (j = 0; j < 4; j = j + 1) begin : other
                wire signed [8:0] other_score;
                wire [12:0]       distance;
                wire              earlier;

                assign other_score = cap_score[9*j +: 9];
                assign distance    = cap_tag[17*j+4 +: 13] - addr;
                assign earlier     = ~distance[12] & (distance != 13'd0);

                assign precedes[4*i+j] = earlier | ((distance == 13'd0) & (i < j));
                assign beats[4*i+j]  = (score > other_score) | ((score == other_score) & precedes[4*i+j]);
                assign near[4*i+j]   = (distance <= 13'd8);
                assign far[4*i+j]    = cap_valid[j] & ~distance[12] & (distance >= 13'd12);
                assign distance_low[16*i+4*j +: 4] = distance[3:0];
            end

            // earliest qualifying result of the cycle
            assign opens[i] = qualify[i] &
                              ((i == 0) | ~qualify[0] | precedes[4*i+0]) &
                              ((i == 1) | ~qualify[1] | precedes[4*i+1]) &
                              ((i == 2) | ~qualify[2] | precedes[4*i+2]) &
                              ((i == 3) | ~qualify[3] | precedes[4*i+3]);
        end

        for (j = 0; j < 4; j = j + 1) begin : opened
            // result j relative to the result that opens the window
            assign joins_open[j] = qualify[j] &
                                   ((opens[0] & near[j]) | (opens[1] & near[4+j]) |
                                    (opens[2] & near[8+j]) | (opens[3] & near[12+j]));
            assign closes_open[j] = (opens[0] & far[j]) | (opens[1] & far[4+j]) |
                                    (opens[2] & far[8+j]) | (opens[3] & far[12+j]);
            assign open_offset[4*j +: 4] = ({4{opens[0]}} & distance_low[4*j +: 4]) |
                                           ({4{opens[1]}} & distance_low[16+4*j +: 4]) |
                                           ({4{opens[2]}} & distance_low[32+4*j +: 4]) |
                                           ({4{opens[3]}} & distance_low[48+4*j +: 4]);
        end

        // best contender, beating every other one
        for (i = 0; i < 4; i = i + 1) begin : best
            assign contender[i] = window_open ? (in_window[i] & beats_lock[i]) : joins_open[i];
            assign winner[i] = contender[i] &
                               ((i == 0) | ~contender[0] | beats[4*i+0]) &
                               ((i == 1) | ~contender[1] | beats[4*i+1]) &
                               ((i == 2) | ~contender[2] | beats[4*i+2]) &
                               ((i == 3) | ~contender[3] | beats[4*i+3]);
        end
    endgenerate

    // cycle outcome
    wire        search_rise;
    wire        active;
    wire        strobe;
    wire        close;
    wire [1:0]  winner_hyp;
    wire [2:0]  winner_bin;
    wire [8:0]  winner_score;
    wire [16:0] winner_tag;
    wire [3:0]  winner_offset;
    wire [12:0] open_base;

    assign search_rise = search_on & ~search_was_on;
    assign active      = search_on & ~search_rise & armed;
    assign strobe      = active & (|winner);
    assign close       = active & (window_open ? (|closes_window) : (|closes_open));

    assign winner_hyp    = {winner[3] | winner[2], winner[3] | winner[1]};
    assign winner_bin    = cap_bin[3*winner_hyp +: 3];
    assign winner_score  = cap_score[9*winner_hyp +: 9];
    assign winner_tag    = cap_tag[17*winner_hyp +: 17];
    assign winner_offset = window_open ? window_offset[4*winner_hyp +: 4] : open_offset[4*winner_hyp +: 4];
    assign open_base     = ({13{opens[0]}} & cap_tag[4 +: 13]) |
                           ({13{opens[1]}} & cap_tag[21 +: 13]) |
                           ({13{opens[2]}} & cap_tag[38 +: 13]) |
                           ({13{opens[3]}} & cap_tag[55 +: 13]);

    // search and window state
    always @(posedge core_clk or negedge core_rst_n_sync) begin
        if (!core_rst_n_sync) begin
            search_on     <= 1'b0;
            search_was_on <= 1'b0;
            armed         <= 1'b0;
            window_open   <= 1'b0;
            window_base   <= 13'd0;
        end else begin
            search_on     <= search_en;
            search_was_on <= search_on;
            if (!search_on) begin
                armed       <= 1'b0;
                window_open <= 1'b0;
            end else if (search_rise) begin
                armed       <= 1'b1;
                window_open <= 1'b0;
            end else if (!armed) begin
                armed <= arm;
            end else if (window_open) begin
                if (close) begin
                    window_open <= 1'b0;
                    armed       <= 1'b0;
                end
            end else if (strobe) begin
                window_base <= open_base;
                window_open <= ~close;
                armed       <= ~close;
            end
        end
    end

    // lock register at the pins
    always @(posedge core_clk or negedge core_rst_n_sync) begin
        if (!core_rst_n_sync) begin
            lock_valid  <= 1'b0;
            lock_hyp    <= 2'd0;
            lock_bin    <= 3'd0;
            lock_score  <= 9'd0;
            lock_addr   <= 13'd0;
            lock_phase  <= 4'd0;
            lock_offset <= 4'd0;
        end else begin
            lock_valid <= strobe;
            if (strobe) begin
                lock_hyp    <= winner_hyp;
                lock_bin    <= winner_bin;
                lock_score  <= winner_score;
                lock_addr   <= winner_tag[16:4];
                lock_phase  <= winner_tag[3:0];
                lock_offset <= winner_offset;
            end
        end
    end

endmodule
