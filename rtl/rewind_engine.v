// Rewind read port toward the packet handler. An accepted request has its first word checked
// against the held range, then its words are read on port 1 of the history SRAMs while the
// five-entry output queue has room, waiting at the writer's word until that word is committed.
// Overwrites are judged on every sample the writer has taken, and a request that cannot be
// served is ended by an error beat after the beat already presented.
module rewind_engine (
    input  wire        core_clk,
    input  wire        core_rst_n_sync,

    input  wire        rwd_req_valid,
    output wire        rwd_req_ready,
    input  wire [10:0] rwd_req_addr,
    input  wire [10:0] rwd_req_len,

    output reg         rwd_valid,
    input  wire        rwd_ready,
    output reg  [31:0] rwd_data,
    output reg         rwd_last,
    output reg         rwd_err,

    input  wire        rewind_abort,
    input  wire        capture_en,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [12:0] write_addr,
    // verilator lint_on UNUSEDSIGNAL
    input  wire [11:0] wr_word_ptr,
    input  wire [13:0] wr_ptr_next,
    input  wire [13:0] wr_fill_next,
    input  wire        wr_word_done,

    output reg  [3:0]  ram_p1_en,
    output reg  [8:0]  ram_p1_addr,
    input  wire [31:0] ram_p1_rdata0,
    input  wire [31:0] ram_p1_rdata1,
    input  wire [31:0] ram_p1_rdata2,
    input  wire [31:0] ram_p1_rdata3,

    output wire        rewind_busy,
    output reg         rewind_error
);

    // Local copies of the controls and of the writer's position. The position is loaded from the
    // controller's next pointer and fill, so it matches the writer's own registers, and the sample
    // being taken in this cycle is added by wr_word_done where it matters.
    reg        abort_request;
    reg [3:0]  capture_history;
    reg [11:0] writer_word;
    reg [1:0]  writer_k;
    reg [13:0] writer_fill;

    always @(posedge core_clk or negedge core_rst_n_sync) begin
        if (!core_rst_n_sync) begin
            abort_request   <= 1'b0;
            capture_history <= 4'd0;
            writer_word     <= 12'd0;
            writer_k        <= 2'd0;
            writer_fill     <= 14'd0;
        end else begin
            abort_request   <= rewind_abort;
            capture_history <= {capture_history[2:0], capture_en};
            writer_word     <= wr_ptr_next[13:2];
            writer_k        <= wr_ptr_next[1:0];
            writer_fill     <= wr_fill_next;
        end
    end

    // A capture restart moves the writer at once, and the committed view wr_word_ptr follows a
    // cycle later, or two when the restart's own sample completes a word. Checks wait three cycles.
    // Capture counts as disabled only after four cycles off, by when a finished word has left
    // the controller's write buffer.
    wire capture_rise;
    wire view_stale;
    wire capture_gone;

    assign capture_rise = capture_history[0] & ~capture_history[1];
    assign view_stale   = capture_rise | (capture_history[1] & ~capture_history[2]) |
                          (capture_history[2] & ~capture_history[3]);
    assign capture_gone = (capture_history == 4'd0);

    // request state
    reg        accept_open;
    reg        checking;
    reg        streaming;
    reg [11:0] word_ptr;
    reg [10:0] remaining;

    wire accept;

    // ready drops with the core reset itself, so it is 1 in the first cycle after the reset
    assign rwd_req_ready = accept_open & core_rst_n_sync;
    assign accept        = rwd_req_valid & accept_open;
    assign rewind_busy   = ~accept_open;

    // first-word check against the held range
    wire [11:0] check_difference;
    wire [10:0] check_distance;
    wire        check_writer;
    wire        check_entering;
    wire        check_began;
    wire        check_held;
    wire        check_ok;
    wire        check_lap;

    assign check_difference = {1'b0, writer_word[10:0]} - {1'b0, word_ptr[10:0]};
    assign check_distance   = check_difference[10:0];
    assign check_writer     = (check_distance == 11'd0);
    assign check_entering   = (check_distance == 11'h7FF) & wr_word_done;
    assign check_held       = ~check_writer & ({1'b0, check_distance, writer_k} <= writer_fill);

    // The writer's word passes only if its first sample was captured, so that it is held once
    // complete. A word that the writer enters with the sample being taken now passes as the
    // writer's word of the new lap.
    assign check_began      = ({12'd0, writer_k} <= writer_fill);
    assign check_ok         = check_writer ? check_began : (check_held | check_entering);
    assign check_lap        = writer_word[11] ^ check_difference[11] ^ check_entering;

    // Stream position against the writer
    // While streaming, the distance from word_ptr to the committed word and the lap flags against the
    // writer's word are registers of their own, formed a cycle ahead from the writer's pointers and the
    // next word pointer, so that the stream checks and the issue decision start from registers (the
    // subtraction on that path missed setup at the slow corner by 0.54 ns). They are set when the
    // first-word check passes and followed on every cycle of the stream. During the check they are not
    // read, and the check keeps its own subtraction.
    // A word is read only once its write has issued. The committed word lags the writer's word by one
    // while a finished word waits in the controller, so word_ptr can be one ahead of it, which shows as
    // bit 11. A word is lapped once the writer has entered its next lap, counting the sample being taken
    // in this cycle. The first sample of that lap is then accepted no earlier than the edge that registers
    // the read, so a read never returns samples that newer ones have replaced.
    reg  [11:0] commit_distance;
    reg         lap_entered;
    reg         lap_adjacent;
    wire        unwritten;
    wire        lapped;
    wire        readable;

    assign unwritten = commit_distance[11] | (commit_distance[10:0] == 11'd0);
    assign lapped    = lap_entered | (lap_adjacent & wr_word_done);
    assign readable  = ~unwritten & ~lapped;

    // early ends
    wire fail_check;
    wire fail_stream;
    wire fail_abort;
    wire fail;

    assign fail_check  = checking & ~view_stale & ~check_ok;
    assign fail_stream = streaming & (capture_rise | lapped | (unwritten & capture_gone));
    // An abort acts only while words remain to be read. Once the last word is on its way the
    // request ends with it, since an error beat behind a last beat would end the request twice.
    assign fail_abort  = abort_request & (checking | streaming);
    assign fail        = fail_check | fail_stream | fail_abort;

    // The check and the stream never overlap (a request streams only once its check has passed), so the
    // stream's issue decision leaves out the check's result and stays off the check's subtraction.
    wire fail_streaming;

    assign fail_streaming = fail_stream | fail_abort;

    // read pipeline: port-1 register, macro access, capture in the wrapper
    reg [2:0] read_valid;
    reg [2:0] read_last;
    reg [1:0] read_bank_1;
    reg [1:0] read_bank_2;
    reg [1:0] read_bank_3;

    // Queue room, counting reads in flight. The queue holds one beat more than the reads in flight and the
    // port need for a word every cycle, so that room does not wait for this cycle's pop: rwd_ready arrives
    // late in the cycle, and the issue decision fans out to the whole stream state.
    wire       pop;
    wire [3:0] queued;
    wire [3:0] in_flight;
    wire [3:0] occupancy;
    wire       room;
    wire       issue;
    wire       issue_last;

    reg        entry_valid_1;
    reg        entry_valid_2;
    reg        entry_valid_3;
    reg        entry_valid_4;

    assign pop        = rwd_valid & rwd_ready;
    assign queued     = {3'd0, rwd_valid} + {3'd0, entry_valid_1} + {3'd0, entry_valid_2} + {3'd0, entry_valid_3} +
                        {3'd0, entry_valid_4};
    assign in_flight  = {3'd0, read_valid[0]} + {3'd0, read_valid[1]} + {3'd0, read_valid[2]};
    assign occupancy  = queued + in_flight;
    assign room       = occupancy < 4'd5;
    assign issue      = streaming & ~fail_streaming & readable & room;
    assign issue_last = issue & (remaining == 11'd0);

    // the next distance and lap flags for each way the word pointer can move while the stream runs
    wire [11:0] commit_hold;
    wire [11:0] commit_step;
    wire        check_pass;
    wire        lap_flip;
    reg  [11:0] commit_next;

    assign commit_hold = wr_word_ptr - word_ptr;
    assign commit_step = wr_word_ptr + ~word_ptr;
    assign check_pass  = checking & ~view_stale;

    // The writer's next word is the local copy plus wr_word_done. The controller's next pointer
    // arrives too late for a subtraction behind it, so every outcome is formed from the copy and
    // wr_word_done only selects. A capture restart moves the writer otherwise, but the stream then
    // fails and the check waits.
    wire [11:0] writer_same;
    wire [11:0] writer_less;
    wire [11:0] writer_more;
    wire [11:0] writer_hold;
    wire [11:0] writer_step;

    assign writer_same = writer_word - word_ptr;
    assign writer_less = writer_word + ~word_ptr;
    assign writer_more = (writer_word + 12'd1) - word_ptr;
    assign writer_hold = wr_word_done ? writer_more : writer_same;
    assign writer_step = wr_word_done ? writer_same : writer_less;

    // the word pointer takes the check's lap bit, which flips the distances' top bits if it differs
    assign lap_flip    = word_ptr[11] ^ check_lap;

    always @(*) begin
        if (check_pass) begin
            commit_next = {commit_hold[11] ^ lap_flip, commit_hold[10:0]};
        end else if (issue) begin
            commit_next = commit_step;
        end else begin
            commit_next = commit_hold;
        end
    end

    // A distance of 2,048 or more means the writer has entered word_ptr's next lap, and one of
    // exactly 2,047 that it stands in the word just before. Both are decided on each candidate, so
    // that only selects follow wr_word_done and the issue decision.
    wire same_adjacent;
    wire less_adjacent;
    wire more_adjacent;
    wire hold_adjacent;
    wire step_adjacent;
    reg  entered_next;
    reg  adjacent_next;

    assign same_adjacent = (writer_same[10:0] == 11'h7FF);
    assign less_adjacent = (writer_less[10:0] == 11'h7FF);
    assign more_adjacent = (writer_more[10:0] == 11'h7FF);
    assign hold_adjacent = wr_word_done ? more_adjacent : same_adjacent;
    assign step_adjacent = wr_word_done ? same_adjacent : less_adjacent;

    always @(*) begin
        if (check_pass) begin
            entered_next  = writer_hold[11] ^ lap_flip;
            adjacent_next = hold_adjacent & ~(writer_hold[11] ^ lap_flip);
        end else if (issue) begin
            entered_next  = writer_step[11];
            adjacent_next = step_adjacent & ~writer_step[11];
        end else begin
            entered_next  = writer_hold[11];
            adjacent_next = hold_adjacent & ~writer_hold[11];
        end
    end

    always @(posedge core_clk or negedge core_rst_n_sync) begin
        if (!core_rst_n_sync) begin
            commit_distance <= 12'd0;
            lap_entered     <= 1'b0;
            lap_adjacent    <= 1'b0;
        end else begin
            commit_distance <= commit_next;
            lap_entered     <= entered_next;
            lap_adjacent    <= adjacent_next;
        end
    end

    always @(posedge core_clk or negedge core_rst_n_sync) begin
        if (!core_rst_n_sync) begin
            accept_open  <= 1'b1;
            checking     <= 1'b0;
            streaming    <= 1'b0;
            word_ptr     <= 12'd0;
            remaining    <= 11'd0;
            rewind_error <= 1'b0;
        end else begin
            rewind_error <= fail;

            if (accept) begin
                accept_open    <= 1'b0;
                checking       <= 1'b1;
                word_ptr[10:0] <= rwd_req_addr;
                remaining      <= rwd_req_len;
            end else if (pop & rwd_last) begin
                accept_open <= 1'b1;
            end

            if (fail) begin
                checking   <= 1'b0;
                streaming  <= 1'b0;
            end else if (check_pass) begin
                checking      <= 1'b0;
                streaming     <= 1'b1;
                word_ptr[11]  <= check_lap;
            end else if (issue) begin
                word_ptr  <= word_ptr + 12'd1;
                remaining <= remaining - 11'd1;
                streaming <= ~issue_last;
            end
        end
    end

    always @(posedge core_clk or negedge core_rst_n_sync) begin
        if (!core_rst_n_sync) begin
            ram_p1_en   <= 4'd0;
            ram_p1_addr <= 9'd0;
            read_valid  <= 3'd0;
            read_last   <= 3'd0;
            read_bank_1 <= 2'd0;
            read_bank_2 <= 2'd0;
            read_bank_3 <= 2'd0;
        end else begin
            ram_p1_en <= issue ? (4'b0001 << word_ptr[10:9]) : 4'd0;
            if (issue) begin
                ram_p1_addr <= word_ptr[8:0];
            end
            read_valid  <= fail ? 3'd0 : {read_valid[1:0], issue};
            read_last   <= {read_last[1:0], issue_last};
            read_bank_1 <= word_ptr[10:9];
            read_bank_2 <= read_bank_1;
            read_bank_3 <= read_bank_2;
        end
    end

    reg [31:0] ram_word;

    always @(*) begin
        case (read_bank_3)
            2'd0:    ram_word = ram_p1_rdata0;
            2'd1:    ram_word = ram_p1_rdata1;
            2'd2:    ram_word = ram_p1_rdata2;
            default: ram_word = ram_p1_rdata3;
        endcase
    end

    // output queue, entry 0 drives the port
    reg [31:0] entry_data_1;
    reg [31:0] entry_data_2;
    reg [31:0] entry_data_3;
    reg [31:0] entry_data_4;
    reg        entry_last_1;
    reg        entry_last_2;
    reg        entry_last_3;
    reg        entry_last_4;
    reg        entry_err_1;
    reg        entry_err_2;
    reg        entry_err_3;
    reg        entry_err_4;

    wire        push;
    wire [33:0] push_entry;

    // The error beat is queued in the cycle after the early end, where reads in flight have
    // already been dropped, so the wide queue controls stay off the stream checks.
    assign push       = rewind_error | read_valid[2];
    assign push_entry = rewind_error ? {32'd0, 1'b1, 1'b1} : {ram_word, read_last[2], 1'b0};

    reg [4:0]  next_valid;
    reg [33:0] next_entry_0;
    reg [33:0] next_entry_1;
    reg [33:0] next_entry_2;
    reg [33:0] next_entry_3;
    reg [33:0] next_entry_4;

    always @(*) begin
        if (pop) begin
            next_valid   = {1'b0, entry_valid_4, entry_valid_3, entry_valid_2, entry_valid_1};
            next_entry_0 = {entry_data_1, entry_last_1, entry_err_1};
            next_entry_1 = {entry_data_2, entry_last_2, entry_err_2};
            next_entry_2 = {entry_data_3, entry_last_3, entry_err_3};
            next_entry_3 = {entry_data_4, entry_last_4, entry_err_4};
            next_entry_4 = {entry_data_4, entry_last_4, entry_err_4};
        end else begin
            next_valid   = {entry_valid_4, entry_valid_3, entry_valid_2, entry_valid_1, rwd_valid};
            next_entry_0 = {rwd_data, rwd_last, rwd_err};
            next_entry_1 = {entry_data_1, entry_last_1, entry_err_1};
            next_entry_2 = {entry_data_2, entry_last_2, entry_err_2};
            next_entry_3 = {entry_data_3, entry_last_3, entry_err_3};
            next_entry_4 = {entry_data_4, entry_last_4, entry_err_4};
        end

        // only the presented beat survives an early end
        if (rewind_error) begin
            next_valid = {4'b0000, next_valid[0] & ~pop};
        end

        if (push) begin
            if (!next_valid[0]) begin
                next_valid[0] = 1'b1;
                next_entry_0  = push_entry;
            end else if (!next_valid[1]) begin
                next_valid[1] = 1'b1;
                next_entry_1  = push_entry;
            end else if (!next_valid[2]) begin
                next_valid[2] = 1'b1;
                next_entry_2  = push_entry;
            end else if (!next_valid[3]) begin
                next_valid[3] = 1'b1;
                next_entry_3  = push_entry;
            end else begin
                next_valid[4] = 1'b1;
                next_entry_4  = push_entry;
            end
        end
    end

    always @(posedge core_clk or negedge core_rst_n_sync) begin
        if (!core_rst_n_sync) begin
            rwd_valid     <= 1'b0;
            rwd_data      <= 32'd0;
            rwd_last      <= 1'b0;
            rwd_err       <= 1'b0;
            entry_valid_1 <= 1'b0;
            entry_valid_2 <= 1'b0;
            entry_valid_3 <= 1'b0;
            entry_valid_4 <= 1'b0;
        end else begin
            rwd_valid     <= next_valid[0];
            entry_valid_1 <= next_valid[1];
            entry_valid_2 <= next_valid[2];
            entry_valid_3 <= next_valid[3];
            entry_valid_4 <= next_valid[4];
            if ((~rwd_valid | pop) & next_valid[0]) begin
                rwd_data <= next_entry_0[33:2];
                rwd_last <= next_entry_0[1];
                rwd_err  <= next_entry_0[0];
            end
        end
    end

    // queued beats behind the port are qualified by their valid bits and need no reset
    always @(posedge core_clk) begin
        entry_data_1 <= next_entry_1[33:2];
        entry_last_1 <= next_entry_1[1];
        entry_err_1  <= next_entry_1[0];
        entry_data_2 <= next_entry_2[33:2];
        entry_last_2 <= next_entry_2[1];
        entry_err_2  <= next_entry_2[0];
        entry_data_3 <= next_entry_3[33:2];
        entry_last_3 <= next_entry_3[1];
        entry_err_3  <= next_entry_3[0];
        entry_data_4 <= next_entry_4[33:2];
        entry_last_4 <= next_entry_4[1];
        entry_err_4  <= next_entry_4[0];
    end

endmodule
