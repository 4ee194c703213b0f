// Winner select: captures the four result buses and, in the next cycle, applies the lock window
// rules and loads the lock register that drives the pins. Relations between two results of one
// cycle depend on the buses alone, so they are formed ahead of the capture registers, and the cycle
// after capture only relates each result to the window and to the locked result. The partitions
// report up to two samples out of address order, so the window reaches three samples back from its
// base, and a qualifying result there moves the base back to its own address.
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

    // result buses
    wire [3:0]  bus_valid;
    wire [35:0] bus_score;
    wire [51:0] bus_addr;
    wire [3:0]  bus_qualify;

    wire signed [8:0] threshold;

    assign bus_valid = {res3_valid, res2_valid, res1_valid, res0_valid};
    assign bus_score = {res3_score, res2_score, res1_score, res0_score};
    assign bus_addr  = {res3_tag[16:4], res2_tag[16:4], res1_tag[16:4], res0_tag[16:4]};
    assign threshold = cfg_threshold;

    // Relations between two results, bit p for the pair i < j, with _ij relating i to j. An
    // address is split into a block of 16 (bits 12:4) and a low part, so that only the block
    // order needs a carry chain.
    wire [5:0] bus_earlier_ij;
    wire [5:0] bus_earlier_ji;
    wire [5:0] bus_near_ij;
    wire [5:0] bus_near_ji;
    wire [5:0] bus_far_ij;
    wire [5:0] bus_far_ji;
    wire [5:0] bus_higher_ij;
    wire [5:0] bus_higher_ji;

    genvar i;
    genvar j;
    generate
        for (i = 0; i < 4; i = i + 1) begin : bus_result
            wire signed [8:0] score;

            // The threshold is compared a cycle before the window rules use it. That is safe
            // because the configuration only changes while the search is off.
            assign score = bus_score[9*i +: 9];
            assign bus_qualify[i] = bus_valid[i] & (score >= threshold);
        end

        for (i = 0; i < 3; i = i + 1) begin : bus_first
            for (j = i + 1; j < 4; j = j + 1) begin : bus_second
                localparam integer p = i * (7 - i) / 2 + j - i - 1;

                wire [8:0]        block_i;
                wire [8:0]        block_j;
                wire [8:0]        block_equal;
                wire signed [4:0] low_step;
                wire              same_block;
                wire              next_block;
                wire              previous_block;
                wire              half_block;
                wire              later_half;
                wire signed [8:0] score_i;
                wire signed [8:0] score_j;

                // address j minus address i is 16 times the block difference plus low_step
                assign block_i        = bus_addr[13*i+4 +: 9];
                assign block_j        = bus_addr[13*j+4 +: 9];
                assign low_step       = {1'b0, bus_addr[13*j +: 4]} - {1'b0, bus_addr[13*i +: 4]};
                assign block_equal    = ~(block_j ^ block_i);
                assign same_block     = &block_equal;

                // Block j one above block i, tested without an incrementer. The two bits fix the
                // carry into each position, so only neighbouring positions are compared.
                assign next_block     = ~block_equal[0] & (block_equal[8:1] == (block_equal[7:0] | block_j[7:0]));
                assign previous_block = ~block_equal[0] & (block_equal[8:1] == (block_equal[7:0] | block_i[7:0]));

                // block difference 256, and 256 or more
                assign half_block     = block_j == {~block_i[8], block_i[7:0]};
                assign later_half     = block_j[8] ^ block_i[8] ^ (block_j[7:0] < block_i[7:0]);

                // i before j: difference 0 to 4,095, and j before i: 4,097 to 8,191
                assign bus_earlier_ij[p] = (same_block & (low_step >= 5'sd0)) |
                                           (~later_half & ~same_block) |
                                           (half_block & (low_step < 5'sd0));
                assign bus_earlier_ji[p] = ~bus_earlier_ij[p] & ~(half_block & (low_step == 5'sd0));

                // difference 0 to 8, and -8 to 0
                assign bus_near_ij[p] = (same_block & (low_step >= 5'sd0) & (low_step <= 5'sd8)) |
                                        (next_block & (low_step <= -5'sd8));
                assign bus_near_ji[p] = (same_block & (low_step <= 5'sd0) & (low_step >= -5'sd8)) |
                                        (previous_block & (low_step >= 5'sd8));

                // difference outside -3 to 11, and outside -11 to 3
                assign bus_far_ij[p] = bus_valid[j] &
                                       ~((same_block & (low_step >= -5'sd3) & (low_step <= 5'sd11)) |
                                         (next_block & (low_step <= -5'sd5)) |
                                         (previous_block & (low_step >= 5'sd13)));
                assign bus_far_ji[p] = bus_valid[i] &
                                       ~((same_block & (low_step >= -5'sd11) & (low_step <= 5'sd3)) |
                                         (next_block & (low_step <= -5'sd13)) |
                                         (previous_block & (low_step >= 5'sd5)));

                assign score_i          = bus_score[9*i +: 9];
                assign score_j          = bus_score[9*j +: 9];
                assign bus_higher_ij[p] = score_i > score_j;
                assign bus_higher_ji[p] = score_j > score_i;
            end
        end
    endgenerate

    // result capture
    reg [3:0]  cap_valid;
    reg [3:0]  cap_qualify;
    reg [11:0] cap_bin;
    reg [35:0] cap_score;
    reg [67:0] cap_tag;
    reg [5:0]  cap_earlier_ij;
    reg [5:0]  cap_earlier_ji;
    reg [5:0]  cap_near_ij;
    reg [5:0]  cap_near_ji;
    reg [5:0]  cap_far_ij;
    reg [5:0]  cap_far_ji;
    reg [5:0]  cap_higher_ij;
    reg [5:0]  cap_higher_ji;

    always @(posedge core_clk or negedge core_rst_n_sync) begin
        if (!core_rst_n_sync) begin
            cap_valid      <= 4'd0;
            cap_qualify    <= 4'd0;
            cap_bin        <= 12'd0;
            cap_score      <= 36'd0;
            cap_tag        <= 68'd0;
            cap_earlier_ij <= 6'd0;
            cap_earlier_ji <= 6'd0;
            cap_near_ij    <= 6'd0;
            cap_near_ji    <= 6'd0;
            cap_far_ij     <= 6'd0;
            cap_far_ji     <= 6'd0;
            cap_higher_ij  <= 6'd0;
            cap_higher_ji  <= 6'd0;
        end else begin
            cap_valid      <= bus_valid;
            cap_qualify    <= bus_qualify;
            cap_bin        <= {res3_bin, res2_bin, res1_bin, res0_bin};
            cap_score      <= bus_score;
            cap_tag        <= {res3_tag, res2_tag, res1_tag, res0_tag};
            cap_earlier_ij <= bus_earlier_ij;
            cap_earlier_ji <= bus_earlier_ji;
            cap_near_ij    <= bus_near_ij;
            cap_near_ji    <= bus_near_ji;
            cap_far_ij     <= bus_far_ij;
            cap_far_ji     <= bus_far_ji;
            cap_higher_ij  <= bus_higher_ij;
            cap_higher_ji  <= bus_higher_ji;
        end
    end

    // window state
    reg        search_on;
    reg        search_was_on;
    reg [2:0]  hold_count;
    reg        window_open;
    reg [12:0] window_base;
    reg [8:0]  window_next_block;
    reg [8:0]  window_previous_block;

    wire signed [8:0] locked_score;

    assign locked_score = lock_score;

    // pairwise terms, bit 4*i+j relates result i to result j
    wire [15:0] precedes;
    wire [15:0] near;
    wire [15:0] far;
    wire [15:0] higher;
    wire [15:0] beats;

    // per-result terms
    wire [3:0]   in_window;
    wire [3:0]   moves_base;
    wire [3:0]   in_previous_block;
    wire [3:0]   earliest_move;
    wire [3:0]   closes_window;
    wire [3:0]   beats_lock;
    wire [3:0]   opens;
    wire [3:0]   joins;
    wire [3:0]   closes_open;
    wire [3:0]   first_best;
    wire [3:0]   window_best;
    wire [3:0]   improves;
    wire [3:0]   select;
    wire [115:0] cap_fields;

    generate
        for (i = 0; i < 4; i = i + 1) begin : order_first
            for (j = 0; j < 4; j = j + 1) begin : order_second
                if (i == j) begin : itself
                    assign precedes[4*i+j] = 1'b0;
                    assign near[4*i+j]     = 1'b1;
                    assign far[4*i+j]      = 1'b0;
                    assign higher[4*i+j]   = 1'b0;
                end else if (i < j) begin : forward
                    localparam integer p = i * (7 - i) / 2 + j - i - 1;

                    assign precedes[4*i+j] = cap_earlier_ij[p];
                    assign near[4*i+j]     = cap_near_ij[p];
                    assign far[4*i+j]      = cap_far_ij[p];
                    assign higher[4*i+j]   = cap_higher_ij[p];
                end else begin : backward
                    localparam integer p = j * (7 - j) / 2 + i - j - 1;

                    assign precedes[4*i+j] = cap_earlier_ji[p];
                    assign near[4*i+j]     = cap_near_ji[p];
                    assign far[4*i+j]      = cap_far_ji[p];
                    assign higher[4*i+j]   = cap_higher_ji[p];
                end

                assign beats[4*i+j] = higher[4*i+j] | (~higher[4*j+i] & precedes[4*i+j]);
            end
        end

        for (i = 0; i < 4; i = i + 1) begin : result
            wire signed [8:0] score;
            wire [12:0]       addr;
            wire [8:0]        block;
            wire signed [4:0] low_step;
            wire              same_block;
            wire              next_block;
            wire              previous_block;
            wire              after_base;
            wire              before_base;
            wire              near_base;
            wire [4:0]        lock_step;

            assign score = cap_score[9*i +: 9];
            assign addr  = cap_tag[17*i+4 +: 13];
            assign cap_fields[29*i +: 29] = {cap_bin[3*i +: 3], cap_score[9*i +: 9], cap_tag[17*i +: 17]};

            // address minus window base, split as in the pair relations
            assign block          = addr[12:4];
            assign low_step       = {1'b0, addr[3:0]} - {1'b0, window_base[3:0]};
            assign same_block     = block == window_base[12:4];
            assign next_block     = block == window_next_block;
            assign previous_block = block == window_previous_block;

            // 0 to 8 after the base, 1 to 3 before it, and from 3 before to 11 after
            assign after_base  = (same_block & (low_step >= 5'sd0) & (low_step <= 5'sd8)) |
                                 (next_block & (low_step <= -5'sd8));
            assign before_base = (same_block & (low_step < 5'sd0) & (low_step >= -5'sd3)) |
                                 (previous_block & (low_step >= 5'sd13));
            assign near_base   = (same_block & (low_step >= -5'sd3) & (low_step <= 5'sd11)) |
                                 (next_block & (low_step <= -5'sd5)) |
                                 (previous_block & (low_step >= 5'sd13));

            assign moves_base[i]        = cap_qualify[i] & before_base;
            assign in_previous_block[i] = previous_block;
            assign in_window[i]         = (cap_valid[i] & after_base) | moves_base[i];
            assign closes_window[i]     = cap_valid[i] & ~near_base;

            // Partitions report at most two samples out of order, so a result in the window and the
            // locked result lie within 11 samples of each other and the low five address bits order them.
            assign lock_step     = addr[4:0] - lock_addr[4:0];
            assign beats_lock[i] = (score > locked_score) |
                                   ((score == locked_score) & lock_step[4]) |
                                   ((score == locked_score) & (lock_step == 5'd0) & (i < lock_hyp));

            // earliest qualifying result before the base
            assign earliest_move[i] = moves_base[i] &
                                      ((i == 0) | ~moves_base[0] | precedes[4*i+0]) &
                                      ((i == 1) | ~moves_base[1] | precedes[4*i+1]) &
                                      ((i == 2) | ~moves_base[2] | precedes[4*i+2]) &
                                      ((i == 3) | ~moves_base[3] | precedes[4*i+3]);

            // earliest qualifying result of the cycle
            assign opens[i] = cap_qualify[i] &
                              ((i == 0) | ~cap_qualify[0] | precedes[4*i+0]) &
                              ((i == 1) | ~cap_qualify[1] | precedes[4*i+1]) &
                              ((i == 2) | ~cap_qualify[2] | precedes[4*i+2]) &
                              ((i == 3) | ~cap_qualify[3] | precedes[4*i+3]);
        end

        for (j = 0; j < 4; j = j + 1) begin : opened
            // result j relative to the result that opens the window
            assign joins[j] = cap_qualify[j] &
                              ((opens[0] & near[j]) | (opens[1] & near[4+j]) |
                               (opens[2] & near[8+j]) | (opens[3] & near[12+j]));
            assign closes_open[j] = (opens[0] & far[j]) | (opens[1] & far[4+j]) |
                                    (opens[2] & far[8+j]) | (opens[3] & far[12+j]);
        end

        // Best result, beating every other one. In an open window the best one beats the locked
        // result whenever any result does, so the lock compare only decides the strobe.
        for (i = 0; i < 4; i = i + 1) begin : best
            assign first_best[i] = joins[i] &
                                   ((i == 0) | ~joins[0] | beats[4*i+0]) &
                                   ((i == 1) | ~joins[1] | beats[4*i+1]) &
                                   ((i == 2) | ~joins[2] | beats[4*i+2]) &
                                   ((i == 3) | ~joins[3] | beats[4*i+3]);
            assign window_best[i] = in_window[i] &
                                    ((i == 0) | ~in_window[0] | beats[4*i+0]) &
                                    ((i == 1) | ~in_window[1] | beats[4*i+1]) &
                                    ((i == 2) | ~in_window[2] | beats[4*i+2]) &
                                    ((i == 3) | ~in_window[3] | beats[4*i+3]);
            assign improves[i] = in_window[i] & beats_lock[i];
            assign select[i]   = window_open ? window_best[i] : first_best[i];
        end
    endgenerate

    // cycle outcome
    wire        search_rise;
    wire        active;
    wire        strobe;
    wire        close;
    wire        move;
    wire        move_block;
    wire [1:0]  winner_hyp;
    wire [28:0] winner_fields;
    wire [12:0] open_base;
    wire [3:0]  moved_low;
    wire [8:0]  block_before_previous;

    // A result of a point taken before the search was last cleared can reach the capture register
    // ten cycles after the clear, and the search can be set again four cycles after it. So results
    // are ignored in the first six cycles of the search, the cycle of the rise included.
    localparam [2:0] HOLD_CYCLES = 3'd6;

    assign search_rise   = search_on & ~search_was_on;
    assign active        = search_on & armed & (hold_count == 3'd0);
    // Before a window opens, the opening result alone decides the strobe, as it always joins
    // its own window.
    assign strobe        = active & (window_open ? (|improves) : (|opens));
    assign close         = active & (window_open ? (|closes_window) : (|closes_open));
    assign move          = active & window_open & (|moves_base);
    assign move_block    = |(earliest_move & in_previous_block);

    assign winner_hyp    = {select[3] | select[2], select[3] | select[1]};
    assign winner_fields = ({29{select[0]}} & cap_fields[28:0]) |
                           ({29{select[1]}} & cap_fields[57:29]) |
                           ({29{select[2]}} & cap_fields[86:58]) |
                           ({29{select[3]}} & cap_fields[115:87]);
    assign open_base     = ({13{opens[0]}} & cap_tag[4 +: 13]) |
                           ({13{opens[1]}} & cap_tag[21 +: 13]) |
                           ({13{opens[2]}} & cap_tag[38 +: 13]) |
                           ({13{opens[3]}} & cap_tag[55 +: 13]);
    assign moved_low     = ({4{earliest_move[0]}} & cap_tag[4 +: 4]) |
                           ({4{earliest_move[1]}} & cap_tag[21 +: 4]) |
                           ({4{earliest_move[2]}} & cap_tag[38 +: 4]) |
                           ({4{earliest_move[3]}} & cap_tag[55 +: 4]);

    // Taken from the register, so that no decrement follows the base select.
    assign block_before_previous = window_previous_block - 9'd1;

    // search and window state
    always @(posedge core_clk or negedge core_rst_n_sync) begin
        if (!core_rst_n_sync) begin
            search_on             <= 1'b0;
            search_was_on         <= 1'b0;
            hold_count            <= HOLD_CYCLES;
            armed                 <= 1'b0;
            window_open           <= 1'b0;
            window_base           <= 13'd0;
            window_next_block     <= 9'd0;
            window_previous_block <= 9'd0;
        end else begin
            search_on     <= search_en;
            search_was_on <= search_on;

            if (!search_on) begin
                hold_count <= HOLD_CYCLES;
            end else if (hold_count != 3'd0) begin
                hold_count <= hold_count - 3'd1;
            end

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
                end else if (move) begin
                    window_base[3:0] <= moved_low;
                    if (move_block) begin
                        window_base[12:4]     <= window_previous_block;
                        window_next_block     <= window_base[12:4];
                        window_previous_block <= block_before_previous;
                    end
                end
            end else if (strobe) begin
                window_base           <= open_base;
                window_next_block     <= open_base[12:4] + 9'd1;
                window_previous_block <= open_base[12:4] - 9'd1;
                window_open           <= ~close;
                armed                 <= ~close;
            end
        end
    end

    // lock register at the pins
    always @(posedge core_clk or negedge core_rst_n_sync) begin
        if (!core_rst_n_sync) begin
            lock_valid <= 1'b0;
            lock_hyp   <= 2'd0;
            lock_bin   <= 3'd0;
            lock_score <= 9'd0;
            lock_addr  <= 13'd0;
            lock_phase <= 4'd0;
        end else begin
            lock_valid <= strobe;
            if (strobe) begin
                lock_hyp   <= winner_hyp;
                lock_bin   <= winner_fields[28:26];
                lock_score <= winner_fields[25:17];
                lock_addr  <= winner_fields[16:4];
                lock_phase <= winner_fields[3:0];
            end
        end
    end

endmodule
