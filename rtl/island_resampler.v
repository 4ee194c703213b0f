// Linear-interpolation resampler of one hypothesis. The position q counts in 1/32768 of a
// sample after the previous input p. Every input gives a point for each q below 32768, at
// phase q[14:11], and then moves p on by one sample. A restart only loads p and clears q.
// This stage registers the phases of the points with x - p, and the queue forms their values.
module island_resampler (
    input  wire        core_clk,
    input  wire        core_rst_n_sync,
    input  wire        search_on,
    input  wire [15:0] step,

    input  wire        in_valid,
    input  wire [7:0]  in_data,
    input  wire [12:0] in_addr,
    input  wire        in_restart,
    input  wire        stream_reset,
    input  wire        overflow_now,

    output reg         point_first,
    output reg         point_second,
    output reg         point_sof,
    output reg  [3:0]  phase_first,
    output reg  [3:0]  phase_second,
    output reg  [7:0]  point_base,
    output reg  [8:0]  point_diff,
    output reg  [12:0] point_addr
);

    reg  [7:0]  previous;
    reg  [15:0] position;
    reg  [12:0] next_addr;
    reg         sof_next;
    reg         restart_pending;

    // positions after one and two steps
    wire [16:0] position_one;
    wire [15:0] position_two;
    wire        take;
    wire        gap;
    wire        restart;
    wire        first;
    wire        second;
    wire [15:0] position_end;
    wire [15:0] position_next;

    assign position_one = {1'b0, position} + {1'b0, step};
    assign position_two = position + {step[14:0], 1'b0};

    // a sample that does not follow the previous one starts a new stream
    assign gap     = (in_addr != next_addr);
    assign take    = search_on & in_valid;
    assign restart = restart_pending | in_restart | stream_reset | overflow_now | gap;

    assign first         = ~position[15];
    assign second        = first & (position_one[16:15] == 2'b00);
    assign position_end  = second ? position_two :
                           first  ? position_one[15:0] :
                                    position;

    // The true result is below 34,078, so taking off one sample only flips bit 15.
    assign position_next = {~position_end[15], position_end[14:0]};

    // resampler state
    always @(posedge core_clk or negedge core_rst_n_sync) begin
        if (!core_rst_n_sync) begin
            previous        <= 8'd0;
            position        <= 16'd0;
            next_addr       <= 13'd0;
            sof_next        <= 1'b0;
            restart_pending <= 1'b1;
        end else if (!search_on) begin
            restart_pending <= 1'b1;
        end else if (take) begin
            previous        <= in_data;
            next_addr       <= in_addr + 13'd1;
            restart_pending <= 1'b0;
            if (restart) begin
                position <= 16'd0;
                sof_next <= 1'b1;
            end else begin
                position <= position_next;
                sof_next <= sof_next & ~first;
            end
        end else if (stream_reset | overflow_now) begin
            restart_pending <= 1'b1;
        end
    end

    // point stage
    always @(posedge core_clk or negedge core_rst_n_sync) begin
        if (!core_rst_n_sync) begin
            point_first  <= 1'b0;
            point_second <= 1'b0;
            point_sof    <= 1'b0;
            phase_first  <= 4'd0;
            phase_second <= 4'd0;
            point_base   <= 8'd0;
            point_diff   <= 9'd0;
            point_addr   <= 13'd0;
        end else begin
            point_first  <= take & ~restart & first;
            point_second <= take & ~restart & second;
            point_sof    <= sof_next;
            phase_first  <= position[14:11];
            phase_second <= position_one[14:11];
            point_base   <= previous;
            point_diff   <= {in_data[7], in_data} - {previous[7], previous};
            point_addr   <= in_addr;
        end
    end

endmodule
