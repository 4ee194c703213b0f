// History writer and replay source at the east end of the bus band. Captured live samples are
// packed four to a word and committed from a one-word write buffer through port 0 of the four
// history SRAMs, with fill and a lapped writer pointer kept alongside. A replay fetches words
// into two word slots, taking the newest words from the write buffer or the pack register, and
// sends one sample whenever its pacing credit reaches a whole sample.
module history_controller (
    input  wire        core_clk,
    input  wire        core_rst_n_sync,

    input  wire        live_valid,
    input  wire        live_sof,
    input  wire [7:0]  live_data,
    input  wire [12:0] live_addr,

    input  wire        capture_en,
    input  wire        search_en,
    input  wire [15:0] replay_step,
    input  wire        replay_start,

    output reg         rpl_valid,
    output reg         rpl_sof,
    output reg         rpl_last,
    output reg  [7:0]  rpl_data,
    output reg  [12:0] rpl_addr,

    output reg         replay_busy,
    output reg         replay_done,
    output reg         replay_overrun,

    output reg  [13:0] fill,
    output reg  [12:0] write_addr,
    output reg  [11:0] wr_word_ptr,
    output wire [13:0] wr_ptr_next,
    output wire [13:0] wr_fill_next,
    output wire        wr_word_done,

    output reg  [3:0]  ram_p0_en,
    output reg  [3:0]  ram_p0_we,
    output reg  [8:0]  ram_p0_addr,
    output reg  [31:0] ram_p0_wdata,
    input  wire [31:0] ram_p0_rdata0,
    input  wire [31:0] ram_p0_rdata1,
    input  wire [31:0] ram_p0_rdata2,
    input  wire [31:0] ram_p0_rdata3
);

    // input capture
    reg        capture_on;
    reg        capture_was_on;
    reg        search_on;
    reg [15:0] step;
    reg        start_request;
    reg        cap_valid;
    reg        cap_sof;
    reg [7:0]  cap_data;
    reg [12:0] cap_addr;

    wire [15:0] step_limited;

    // A step above one sample per cycle still sends at most one per cycle
    assign step_limited = (replay_step > 16'h8000) ? 16'h8000 : replay_step;

    always @(posedge core_clk or negedge core_rst_n_sync) begin
        if (!core_rst_n_sync) begin
            capture_on     <= 1'b0;
            capture_was_on <= 1'b0;
            search_on      <= 1'b0;
            step           <= 16'h8000;
            start_request  <= 1'b0;
            cap_valid      <= 1'b0;
            cap_sof        <= 1'b0;
            cap_data       <= 8'd0;
            cap_addr       <= 13'd0;
        end else begin
            capture_on     <= capture_en;
            capture_was_on <= capture_on;
            search_on      <= search_en;
            step           <= step_limited;
            start_request  <= replay_start;
            cap_valid      <= live_valid;
            cap_sof        <= live_sof;
            if (live_valid) begin
                cap_data <= live_data;
                cap_addr <= live_addr;
            end
        end
    end

    // live pointer with lap bit
    reg         live_lap;
    wire [13:0] sample_ptr;
    wire [13:0] live_next;

    assign sample_ptr = {live_lap & ~cap_sof, cap_addr};
    assign live_next  = cap_valid ? sample_ptr + 14'd1 : {live_lap, write_addr};

    always @(posedge core_clk or negedge core_rst_n_sync) begin
        if (!core_rst_n_sync) begin
            live_lap   <= 1'b0;
            write_addr <= 13'd0;
        end else begin
            live_lap   <= live_next[13];
            write_addr <= live_next[12:0];
        end
    end

    // writer
    reg [13:0] wr_ptr;
    reg [13:0] fill_count;
    reg [23:0] pack;
    reg [31:0] wbuf_data;
    reg [11:0] wbuf_word;
    reg        wbuf_pending;
    reg        wbuf_full;

    wire        take;
    wire        restart;
    wire [1:0]  lane;
    wire        word_done;
    wire [13:0] wr_next;
    wire [13:0] fill_next;
    wire        grant_write;
    wire        pending_next;

    assign take      = cap_valid & capture_on;
    assign restart   = capture_on & ~capture_was_on;
    assign lane      = cap_addr[1:0];
    assign word_done = take & (lane == 2'd3);

    // The writer stops while capture is off and jumps to the live pointer when it restarts
    assign wr_next = capture_on ? live_next : wr_ptr;

    assign fill_next = restart                    ? {13'd0, take} :
                       (take & ~fill_count[13])   ? fill_count + 14'd1 :
                                                    fill_count;

    assign pending_next = word_done | (wbuf_pending & ~grant_write);

    always @(posedge core_clk or negedge core_rst_n_sync) begin
        if (!core_rst_n_sync) begin
            wr_ptr       <= 14'd0;
            fill_count   <= 14'd0;
            pack         <= 24'd0;
            wbuf_data    <= 32'd0;
            wbuf_word    <= 12'd0;
            wbuf_pending <= 1'b0;
            wbuf_full    <= 1'b0;
        end else begin
            wr_ptr     <= wr_next;
            fill_count <= fill_next;

            if (take & (lane == 2'd0)) begin
                pack[7:0] <= cap_data;
            end
            if (take & (lane == 2'd1)) begin
                pack[15:8] <= cap_data;
            end
            if (take & (lane == 2'd2)) begin
                pack[23:16] <= cap_data;
            end

            if (word_done) begin
                wbuf_data <= {cap_data, pack};
                wbuf_word <= sample_ptr[13:2];
            end
            wbuf_pending <= pending_next;

            if (restart) begin
                wbuf_full <= word_done;
            end else if (word_done) begin
                wbuf_full <= 1'b1;
            end
        end
    end

    // Committed view for the rewind engine and the registers. It is held while a finished word
    // waits in the write buffer, so a word shows as committed only once its write has issued,
    // and the pointer and the fill always describe one instant.
    always @(posedge core_clk or negedge core_rst_n_sync) begin
        if (!core_rst_n_sync) begin
            wr_word_ptr <= 12'd0;
            fill        <= 14'd0;
        end else if (!pending_next) begin
            wr_word_ptr <= wr_next[13:2];
            fill        <= fill_next;
        end
    end

    // writer position for the rewind engine, never held
    assign wr_ptr_next  = wr_next;
    assign wr_fill_next = fill_next;
    assign wr_word_done = word_done;

    // replay state
    reg        first_sample;
    reg        overrun_seen;
    reg [13:0] rp;
    reg [11:0] fp;
    reg [1:0]  lead;
    reg [15:0] credit;

    // fetch source for word fp
    wire [11:0] writer_word;
    wire        fetch_live;
    wire        fetch_ahead;
    wire        fetch_copy;
    wire        fetch_ram;
    wire        fetch_want;
    wire        read_want;
    wire        victim;
    wire        read_first;
    wire        grant_read;
    wire        fetch;
    wire        overrun;

    assign writer_word = wr_ptr[13:2];
    assign fetch_live  = (fp == writer_word);
    assign fetch_ahead = (fp == writer_word + 12'd1);
    assign fetch_copy  = wbuf_full & (fp == wbuf_word);
    assign fetch_ram   = ~fetch_live & ~fetch_ahead & ~fetch_copy;
    assign fetch_want  = replay_busy & search_on & ~restart & ~overrun_seen & ~lead[1] & ~fetch_ahead;
    assign read_want   = fetch_want & fetch_ram;

    // port-0 arbitration
    // The buffered word lands in the slot of word fp one lap earlier. Normally the writer goes
    // first, but when the replay still needs that slot its read goes first and the write waits
    // one cycle, which the pack register covers. This happens when a full history is replayed.
    assign victim      = (wbuf_word == {~fp[11], fp[10:0]});
    assign read_first  = read_want & wbuf_pending & victim;
    assign grant_write = wbuf_pending & ~read_first;
    assign grant_read  = read_want & (~wbuf_pending | read_first);
    assign fetch       = fetch_want & (~fetch_ram | grant_read);
    assign overrun     = replay_busy & grant_write & victim;

    always @(posedge core_clk or negedge core_rst_n_sync) begin
        if (!core_rst_n_sync) begin
            ram_p0_en    <= 4'd0;
            ram_p0_we    <= 4'd0;
            ram_p0_addr  <= 9'd0;
            ram_p0_wdata <= 32'd0;
        end else if (grant_write) begin
            ram_p0_en    <= 4'b0001 << wbuf_word[10:9];
            ram_p0_we    <= 4'b0001 << wbuf_word[10:9];
            ram_p0_addr  <= wbuf_word[8:0];
            ram_p0_wdata <= wbuf_data;
        end else if (grant_read) begin
            ram_p0_en    <= 4'b0001 << fp[10:9];
            ram_p0_we    <= 4'd0;
            ram_p0_addr  <= fp[8:0];
        end else begin
            ram_p0_en    <= 4'd0;
            ram_p0_we    <= 4'd0;
        end
    end

    // replay ends
    wire        start_ok;
    wire [13:0] replay_length;
    wire [13:0] start_ptr;
    wire        cancel;
    wire        stop_overrun;
    wire        send;
    wire        send_last;
    wire        stop;

    assign start_ok      = start_request & search_on & ~replay_busy;
    assign replay_length = restart ? 14'd0 : fill_count;
    assign start_ptr     = wr_ptr - replay_length;
    assign cancel        = replay_busy & ~search_on;

    // An overrun is acted on in the next cycle, so that the sample sent in the cycle of the
    // write still goes out and the sender does not wait on the arbitration. A capture restart
    // ends the replay the same way, because it discards the history that the replay was reading.
    always @(posedge core_clk or negedge core_rst_n_sync) begin
        if (!core_rst_n_sync) begin
            overrun_seen <= 1'b0;
        end else begin
            overrun_seen <= replay_busy & (overrun | restart);
        end
    end

    assign stop_overrun  = replay_busy & search_on & overrun_seen;
    assign stop          = cancel | stop_overrun | send_last;

    // read pipeline: port-0 register, macro access, capture in the wrapper
    reg [2:0] read_valid;
    reg [2:0] read_slot;
    reg [1:0] read_bank_1;
    reg [1:0] read_bank_2;
    reg [1:0] read_bank_3;

    always @(posedge core_clk or negedge core_rst_n_sync) begin
        if (!core_rst_n_sync) begin
            read_valid  <= 3'd0;
            read_slot   <= 3'd0;
            read_bank_1 <= 2'd0;
            read_bank_2 <= 2'd0;
            read_bank_3 <= 2'd0;
        end else begin
            read_valid  <= stop ? 3'd0 : {read_valid[1:0], grant_read};
            read_slot   <= {read_slot[1:0], fp[0]};
            read_bank_1 <= fp[10:9];
            read_bank_2 <= read_bank_1;
            read_bank_3 <= read_bank_2;
        end
    end

    reg [31:0] ram_word;

    always @(*) begin
        case (read_bank_3)
            2'd0:    ram_word = ram_p0_rdata0;
            2'd1:    ram_word = ram_p0_rdata1;
            2'd2:    ram_word = ram_p0_rdata2;
            default: ram_word = ram_p0_rdata3;
        endcase
    end

    // word slots, slot i holds the word with bit 0 equal to i
    reg [31:0] slot_data_0;
    reg [31:0] slot_data_1;
    reg [3:0]  slot_valid_0;
    reg [3:0]  slot_valid_1;
    reg        slot_snoop_0;
    reg        slot_snoop_1;

    // sender
    wire        send_slot;
    wire [1:0]  send_lane;
    wire        arriving;
    wire [31:0] send_word;
    wire [3:0]  send_mask;
    wire [7:0]  send_byte;
    wire        token;
    wire        word_leave;

    assign send_slot  = rp[2];
    assign send_lane  = rp[1:0];
    assign arriving   = read_valid[2] & (read_slot[2] == send_slot);
    assign send_word  = arriving  ? ram_word :
                        send_slot ? slot_data_1 :
                                    slot_data_0;
    assign send_mask  = arriving  ? 4'hF :
                        send_slot ? slot_valid_1 :
                                    slot_valid_0;
    assign send_byte  = send_word[8 * send_lane +: 8];
    assign token      = credit[15];
    assign send       = replay_busy & search_on & ~overrun_seen & token & send_mask[send_lane];
    assign word_leave = send & (send_lane == 2'd3);

    // the sample after which rp meets the writer ends the replay
    assign send_last  = send & ~take & (rp + 14'd1 == wr_ptr);

    // writer word as packed so far, with this cycle's sample merged in
    wire [3:0]  packed_mask;
    wire [3:0]  take_mask;
    wire [31:0] live_word;

    assign packed_mask = (wr_ptr[1:0] == 2'd0) ? 4'b0000 :
                         (wr_ptr[1:0] == 2'd1) ? 4'b0001 :
                         (wr_ptr[1:0] == 2'd2) ? 4'b0011 :
                                                 4'b0111;
    assign take_mask   = take ? (4'b0001 << lane) : 4'b0000;
    assign live_word   = {cap_data,
                          (take & (lane == 2'd2)) ? cap_data : pack[23:16],
                          (take & (lane == 2'd1)) ? cap_data : pack[15:8],
                          (take & (lane == 2'd0)) ? cap_data : pack[7:0]};

    // slot contents
    reg [31:0] fetch_data;
    reg [3:0]  fetch_mask;
    reg        fetch_snoop;

    always @(*) begin
        if (fetch_live) begin
            fetch_data  = live_word;
            fetch_mask  = packed_mask | take_mask;
            fetch_snoop = ~word_done;
        end else if (fetch_copy) begin
            fetch_data  = wbuf_data;
            fetch_mask  = 4'hF;
            fetch_snoop = 1'b0;
        end else begin
            fetch_data  = wbuf_data;
            fetch_mask  = 4'd0;
            fetch_snoop = 1'b0;
        end
    end

    wire fill_slot_0;
    wire fill_slot_1;
    wire copy_slot_0;
    wire copy_slot_1;
    wire return_0;
    wire return_1;
    wire snoop_0;
    wire snoop_1;
    wire free_0;
    wire free_1;

    assign fill_slot_0 = fetch & ~fp[0];
    assign fill_slot_1 = fetch & fp[0];
    assign copy_slot_0 = fetch_want & ~fetch_ram & ~fp[0];
    assign copy_slot_1 = fetch_want & ~fetch_ram & fp[0];
    assign return_0    = read_valid[2] & ~read_slot[2];
    assign return_1    = read_valid[2] & read_slot[2];
    assign snoop_0     = slot_snoop_0 & take;
    assign snoop_1     = slot_snoop_1 & take;
    assign free_0      = stop | (word_leave & ~send_slot);
    assign free_1      = stop | (word_leave & send_slot);

    // slot words with the snooped sample merged in
    // The byte is chosen by lane rather than by a variable part-select on the left-hand side.
    // Yosys turns that write into a shift by a negative offset, which Verilator gets wrong.
    wire [31:0] snoop_word_0;
    wire [31:0] snoop_word_1;

    assign snoop_word_0 = {(lane == 2'd3) ? cap_data : slot_data_0[31:24],
                           (lane == 2'd2) ? cap_data : slot_data_0[23:16],
                           (lane == 2'd1) ? cap_data : slot_data_0[15:8],
                           (lane == 2'd0) ? cap_data : slot_data_0[7:0]};
    assign snoop_word_1 = {(lane == 2'd3) ? cap_data : slot_data_1[31:24],
                           (lane == 2'd2) ? cap_data : slot_data_1[23:16],
                           (lane == 2'd1) ? cap_data : slot_data_1[15:8],
                           (lane == 2'd0) ? cap_data : slot_data_1[7:0]};

    // slot data is qualified by the valid bits and needs no reset
    always @(posedge core_clk) begin
        if (copy_slot_0) begin
            slot_data_0 <= fetch_data;
        end else if (return_0) begin
            slot_data_0 <= ram_word;
        end else if (snoop_0) begin
            slot_data_0 <= snoop_word_0;
        end

        if (copy_slot_1) begin
            slot_data_1 <= fetch_data;
        end else if (return_1) begin
            slot_data_1 <= ram_word;
        end else if (snoop_1) begin
            slot_data_1 <= snoop_word_1;
        end
    end

    always @(posedge core_clk or negedge core_rst_n_sync) begin
        if (!core_rst_n_sync) begin
            slot_valid_0 <= 4'd0;
            slot_valid_1 <= 4'd0;
            slot_snoop_0 <= 1'b0;
            slot_snoop_1 <= 1'b0;
        end else begin
            if (free_0) begin
                slot_valid_0 <= 4'd0;
                slot_snoop_0 <= 1'b0;
            end else if (fill_slot_0) begin
                slot_valid_0 <= fetch_mask;
                slot_snoop_0 <= fetch_snoop;
            end else if (return_0) begin
                slot_valid_0 <= 4'hF;
            end else if (snoop_0) begin
                slot_valid_0 <= slot_valid_0 | take_mask;
                slot_snoop_0 <= ~word_done;
            end

            if (free_1) begin
                slot_valid_1 <= 4'd0;
                slot_snoop_1 <= 1'b0;
            end else if (fill_slot_1) begin
                slot_valid_1 <= fetch_mask;
                slot_snoop_1 <= fetch_snoop;
            end else if (return_1) begin
                slot_valid_1 <= 4'hF;
            end else if (snoop_1) begin
                slot_valid_1 <= slot_valid_1 | take_mask;
                slot_snoop_1 <= ~word_done;
            end
        end
    end

    // replay pointers and pacing
    always @(posedge core_clk or negedge core_rst_n_sync) begin
        if (!core_rst_n_sync) begin
            replay_busy  <= 1'b0;
            first_sample <= 1'b0;
            rp           <= 14'd0;
            fp           <= 12'd0;
            lead         <= 2'd0;
            credit       <= 16'd0;
        end else begin
            if (start_ok) begin
                replay_busy  <= (replay_length != 14'd0);
                first_sample <= 1'b1;
                rp           <= start_ptr;
                fp           <= start_ptr[13:2];
                lead         <= 2'd0;
            end else begin
                if (stop) begin
                    replay_busy <= 1'b0;
                end
                if (send) begin
                    rp           <= rp + 14'd1;
                    first_sample <= 1'b0;
                end
                if (fetch) begin
                    fp <= fp + 12'd1;
                end
                lead <= lead + {1'b0, fetch} - {1'b0, word_leave};
            end

            // one whole sample of credit at most is held while the sender waits
            if (!replay_busy) begin
                credit <= 16'd0;
            end else if (token & ~send) begin
                credit <= credit;
            end else begin
                credit <= {1'b0, credit[14:0]} + step;
            end
        end
    end

    // replay bus and events
    always @(posedge core_clk or negedge core_rst_n_sync) begin
        if (!core_rst_n_sync) begin
            rpl_valid      <= 1'b0;
            rpl_sof        <= 1'b0;
            rpl_last       <= 1'b0;
            rpl_data       <= 8'd0;
            rpl_addr       <= 13'd0;
            replay_done    <= 1'b0;
            replay_overrun <= 1'b0;
        end else begin
            rpl_valid      <= send;
            rpl_sof        <= send & first_sample;
            rpl_last       <= send_last | stop_overrun;
            if (send) begin
                rpl_data <= send_byte;
                rpl_addr <= rp[12:0];
            end
            replay_done    <= send_last | (start_ok & (replay_length == 14'd0));
            replay_overrun <= stop_overrun;
        end
    end

endmodule
