// Point values, two-entry queue and stream output register of a resampler island.
// Up to two points arrive per cycle and one leaves. A point that does not fit drops the
// queue and itself, counts an overflow, and makes the resampler restart on its next input.
module island_queue (
    input  wire        core_clk,
    input  wire        core_rst_n_sync,
    input  wire        search_on,

    input  wire        point_first,
    input  wire        point_second,
    input  wire        point_sof,
    input  wire [3:0]  phase_first,
    input  wire [3:0]  phase_second,
    input  wire [7:0]  point_base,
    input  wire [8:0]  point_diff,
    input  wire [12:0] point_addr,

    output wire        overflow_now,
    output wire        full_next,
    output wire        idle,
    output reg         smp_valid,
    output reg         smp_sof,
    output reg  [7:0]  smp_data,
    output reg  [16:0] smp_tag,
    output reg         overflow,
    output reg  [7:0]  overflow_count
);

    // p + floor((x - p) * f / 16)
    function [7:0] interpolate;
        input [7:0]        base;
        input signed [8:0] diff;
        input [3:0]        phase;
        reg signed [4:0]   weight;
        reg signed [11:0]  product;
        begin
            weight      = {1'b0, phase};
            product     = diff * weight;
            interpolate = base + product[11:4];
        end
    endfunction

    wire [7:0] value_first;
    wire [7:0] value_second;

    assign value_first  = interpolate(point_base, point_diff, phase_first);
    assign value_second = interpolate(point_base, point_diff, phase_second);

    // entries are {sof, data, address, phase}
    wire [25:0] entry_first;
    wire [25:0] entry_second;

    assign entry_first  = {point_sof, value_first, point_addr, phase_first};
    assign entry_second = {1'b0, value_second, point_addr, phase_second};

    reg  [1:0]  queue_count;
    reg  [25:0] queue_0;
    reg  [25:0] queue_1;

    assign overflow_now = search_on & point_second & (queue_count == 2'd2);

    // queue and output selection
    reg        out_valid;
    reg [25:0] out_entry;
    reg [1:0]  queue_count_next;
    reg [25:0] queue_next_0;
    reg [25:0] queue_next_1;

    always @(*) begin
        out_valid        = 1'b0;
        out_entry        = entry_first;
        queue_count_next = queue_count;
        queue_next_0     = queue_0;
        queue_next_1     = queue_1;
        if (!search_on | overflow_now) begin
            queue_count_next = 2'd0;
        end else begin
            case (queue_count)
                2'd0: begin
                    out_valid = point_first;
                    queue_next_0 = entry_second;
                    queue_count_next = {1'b0, point_second};
                end
                2'd1: begin
                    out_valid = 1'b1;
                    out_entry = queue_0;
                    queue_next_0 = entry_first;
                    queue_next_1 = entry_second;
                    queue_count_next = {point_second, point_first & ~point_second};
                end
                default: begin
                    out_valid = 1'b1;
                    out_entry = queue_0;
                    queue_next_0 = queue_1;
                    queue_next_1 = entry_first;
                    queue_count_next = point_first ? 2'd2 : 2'd1;
                end
            endcase
        end
    end

    assign full_next = (queue_count_next == 2'd2);
    assign idle      = (queue_count == 2'd0) & ~point_first;

    // queue payload needs no reset, the count qualifies it
    always @(posedge core_clk) begin
        queue_0 <= queue_next_0;
        queue_1 <= queue_next_1;
    end

    always @(posedge core_clk or negedge core_rst_n_sync) begin
        if (!core_rst_n_sync) begin
            queue_count <= 2'd0;
        end else begin
            queue_count <= queue_count_next;
        end
    end

    // stream output register
    always @(posedge core_clk or negedge core_rst_n_sync) begin
        if (!core_rst_n_sync) begin
            smp_valid <= 1'b0;
            smp_sof   <= 1'b0;
            smp_data  <= 8'd0;
            smp_tag   <= 17'd0;
        end else begin
            smp_valid <= out_valid;
            smp_sof   <= out_valid & out_entry[25];
            smp_data  <= out_entry[24:17];
            smp_tag   <= out_entry[16:0];
        end
    end

    // overflow count, saturating
    always @(posedge core_clk or negedge core_rst_n_sync) begin
        if (!core_rst_n_sync) begin
            overflow       <= 1'b0;
            overflow_count <= 8'd0;
        end else begin
            overflow <= overflow_now;
            if (overflow_now & (overflow_count != 8'hFF)) begin
                overflow_count <= overflow_count + 8'd1;
            end
        end
    end

endmodule
