// Bus capture and live or replay selection of a resampler island. In live mode the resampler
// takes the live bus, or the hand-over buffer while that still holds samples, in which case
// new live samples join the buffer. In replay mode it takes replay samples while the buffer
// keeps the newest four live samples. After the replay's last sample X the buffer drops every
// sample that is not after X, and the island goes live again. Until it has caught up, with the
// buffer empty and the queue idle, an input waits in the buffer while two points will wait in
// the queue, so the island catches up at the rate the queue drains.
module island_handover (
    input  wire        core_clk,
    input  wire        core_rst_n_sync,
    input  wire        search_on,
    input  wire        queue_full,
    input  wire        queue_idle,

    input  wire        live_valid,
    input  wire [7:0]  live_data,
    input  wire [12:0] live_addr,
    input  wire        rpl_valid,
    input  wire        rpl_sof,
    input  wire        rpl_last,
    input  wire [7:0]  rpl_data,
    input  wire [12:0] rpl_addr,

    output wire        in_valid,
    output wire [7:0]  in_data,
    output wire [12:0] in_addr,
    output wire        in_restart,
    output wire        stream_reset
);

    localparam [1:0] MODE_IDLE   = 2'd0;
    localparam [1:0] MODE_LIVE   = 2'd1;
    localparam [1:0] MODE_REPLAY = 2'd2;

    // bus capture
    reg        live_cap_valid;
    reg [7:0]  live_cap_data;
    reg [12:0] live_cap_addr;
    reg        rpl_cap_valid;
    reg        rpl_cap_sof;
    reg        rpl_cap_last;
    reg [7:0]  rpl_cap_data;
    reg [12:0] rpl_cap_addr;

    always @(posedge core_clk or negedge core_rst_n_sync) begin
        if (!core_rst_n_sync) begin
            live_cap_valid <= 1'b0;
            live_cap_data  <= 8'd0;
            live_cap_addr  <= 13'd0;
            rpl_cap_valid  <= 1'b0;
            rpl_cap_sof    <= 1'b0;
            rpl_cap_last   <= 1'b0;
            rpl_cap_data   <= 8'd0;
            rpl_cap_addr   <= 13'd0;
        end else begin
            live_cap_valid <= live_valid;
            live_cap_data  <= live_data;
            live_cap_addr  <= live_addr;
            rpl_cap_valid  <= rpl_valid;
            rpl_cap_sof    <= rpl_sof;
            rpl_cap_last   <= rpl_last;
            rpl_cap_data   <= rpl_data;
            rpl_cap_addr   <= rpl_addr;
        end
    end

    // mode
    reg  [1:0] mode;
    reg  [1:0] mode_next;
    wire       mode_live;
    wire       mode_replay;
    wire       replay_take;
    wire       replay_cycle;
    wire       handover;
    wire       abandon;
    wire       go_live;

    assign mode_live    = (mode == MODE_LIVE);
    assign mode_replay  = (mode == MODE_REPLAY);
    assign replay_take  = search_on & rpl_cap_valid & (mode_replay | (mode_live & rpl_cap_sof));
    assign replay_cycle = search_on & (mode_replay | (mode_live & rpl_cap_valid & rpl_cap_sof));
    assign handover     = replay_take & rpl_cap_last;
    assign abandon      = search_on & mode_replay & ~rpl_cap_valid & rpl_cap_last;
    assign go_live      = search_on & (mode == MODE_IDLE);

    always @(*) begin
        if (!search_on) begin
            mode_next = MODE_IDLE;
        end else if (go_live | handover | abandon) begin
            mode_next = MODE_LIVE;
        end else if (replay_take) begin
            mode_next = MODE_REPLAY;
        end else begin
            mode_next = mode;
        end
    end

    always @(posedge core_clk or negedge core_rst_n_sync) begin
        if (!core_rst_n_sync) begin
            mode <= MODE_IDLE;
        end else begin
            mode <= mode_next;
        end
    end

    // hand-over buffer, a ring of four with its oldest entry at read_index
    reg [20:0] buffer [0:3];
    reg [1:0]  read_index;
    reg [2:0]  buffer_count;

    wire [20:0] live_entry;
    wire [20:0] buffer_head;
    wire [1:0]  write_index;
    wire        buffer_empty;
    wire        buffer_full;
    wire        live_on;
    wire        input_wait;
    wire        buffer_take;
    wire        buffer_pop;
    reg         catching;
    wire        buffer_push;
    wire        live_direct;

    assign live_entry   = {live_cap_data, live_cap_addr};
    assign buffer_head  = buffer[read_index];
    assign write_index  = read_index + buffer_count[1:0];
    assign buffer_empty = (buffer_count == 3'd0);
    assign buffer_full  = buffer_count[2];
    assign live_on      = search_on & mode_live & ~replay_take;
    // Waiting on a full queue rather than on a full queue and two new points keeps the resampler's
    // adder off the input select, and costs no rate: the queue still sends a point every cycle.
    assign input_wait   = catching & queue_full;
    assign buffer_take  = live_on & ~buffer_empty;
    assign live_direct  = live_on & buffer_empty & live_cap_valid & ~input_wait;
    assign buffer_push  = live_cap_valid & (replay_cycle | buffer_take | (live_on & input_wait));

    // A full buffer that must take a new live sample gives up its oldest one even while the island
    // waits, and the queue then overflows if that sample makes two points, as for any input that
    // comes too fast.
    assign buffer_pop   = buffer_take & (~input_wait | (buffer_full & live_cap_valid));

    // catching up after a replay
    always @(posedge core_clk or negedge core_rst_n_sync) begin
        if (!core_rst_n_sync) begin
            catching <= 1'b0;
        end else begin
            catching <= (mode_next == MODE_LIVE) & (handover | abandon | (catching & ~(buffer_empty & queue_idle)));
        end
    end

    // samples after X, where X is the replay's last address
    wire [12:0] after_0;
    wire [12:0] after_1;
    wire [12:0] after_2;
    wire [12:0] after_3;
    wire [12:0] after_live;
    wire [3:0]  keep_slot;
    wire        keep_live;

    assign after_0    = buffer[0][12:0] - rpl_cap_addr;
    assign after_1    = buffer[1][12:0] - rpl_cap_addr;
    assign after_2    = buffer[2][12:0] - rpl_cap_addr;
    assign after_3    = buffer[3][12:0] - rpl_cap_addr;
    assign after_live = live_cap_addr - rpl_cap_addr;

    assign keep_slot[0] = ~after_0[12] & (after_0 != 13'd0);
    assign keep_slot[1] = ~after_1[12] & (after_1 != 13'd0);
    assign keep_slot[2] = ~after_2[12] & (after_2 != 13'd0);
    assign keep_slot[3] = ~after_3[12] & (after_3 != 13'd0);
    assign keep_live    = ~after_live[12] & (after_live != 13'd0);

    // ring state after this cycle's push, a full ring losing its oldest entry
    wire [1:0] pushed_read;
    wire [2:0] pushed_count;
    wire [3:0] pushed_keep;

    assign pushed_read  = (replay_cycle & live_cap_valid & buffer_full) ? read_index + 2'd1 : read_index;
    assign pushed_count = (replay_cycle & live_cap_valid & ~buffer_full) ? buffer_count + 3'd1 : buffer_count;
    assign pushed_keep  = (replay_cycle & live_cap_valid) ? (keep_slot & ~(4'b0001 << write_index)) | ({3'd0, keep_live} << write_index) :
                                                           keep_slot;

    // keep flags from the oldest entry on
    reg [3:0] ordered_keep;

    always @(*) begin
        case (pushed_read)
            2'd0:    ordered_keep = pushed_keep;
            2'd1:    ordered_keep = {pushed_keep[0], pushed_keep[3:1]};
            2'd2:    ordered_keep = {pushed_keep[1:0], pushed_keep[3:2]};
            default: ordered_keep = {pushed_keep[2:0], pushed_keep[3]};
        endcase
    end

    // leading entries not after X
    reg [2:0] drop_count;

    always @(*) begin
        if (ordered_keep[0] | (pushed_count == 3'd0)) begin
            drop_count = 3'd0;
        end else if (ordered_keep[1] | (pushed_count == 3'd1)) begin
            drop_count = 3'd1;
        end else if (ordered_keep[2] | (pushed_count == 3'd2)) begin
            drop_count = 3'd2;
        end else if (ordered_keep[3] | (pushed_count == 3'd3)) begin
            drop_count = 3'd3;
        end else begin
            drop_count = 3'd4;
        end
    end

    // ring pointers
    reg [1:0] read_index_next;
    reg [2:0] buffer_count_next;

    always @(*) begin
        read_index_next   = read_index;
        buffer_count_next = buffer_count;
        if (!search_on | (mode == MODE_IDLE)) begin
            buffer_count_next = 3'd0;
        end else if (handover) begin
            read_index_next   = pushed_read + drop_count[1:0];
            buffer_count_next = pushed_count - drop_count;
        end else if (replay_cycle) begin
            read_index_next   = pushed_read;
            buffer_count_next = pushed_count;
        end else if (buffer_pop) begin
            read_index_next = read_index + 2'd1;
            if (!live_cap_valid) begin
                buffer_count_next = buffer_count - 3'd1;
            end
        end else if (buffer_push) begin
            buffer_count_next = buffer_count + 3'd1;
        end
    end

    always @(posedge core_clk or negedge core_rst_n_sync) begin
        if (!core_rst_n_sync) begin
            read_index   <= 2'd0;
            buffer_count <= 3'd0;
        end else begin
            read_index   <= read_index_next;
            buffer_count <= buffer_count_next;
        end
    end

    // buffer payload needs no reset, the count qualifies it
    always @(posedge core_clk) begin
        if (buffer_push) begin
            buffer[write_index] <= live_entry;
        end
    end

    // resampler input
    assign in_valid     = replay_take | buffer_pop | live_direct;

    // The select follows the buffer's fill and not the wait, which only gates in_valid, so that the
    // queue's count stays off the paths through the data and the address.
    assign in_data      = replay_take ? rpl_cap_data :
                          buffer_take ? buffer_head[20:13] :
                                        live_cap_data;
    assign in_addr      = replay_take ? rpl_cap_addr :
                          buffer_take ? buffer_head[12:0] :
                                        live_cap_addr;
    assign in_restart   = replay_take & rpl_cap_sof;
    assign stream_reset = go_live | abandon;

endmodule
