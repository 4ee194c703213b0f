// One resampler island above its partition: the partition reset register, the bus capture
// and hand-over, the resampler and the two-entry queue feeding the partition's stream port.
// A live sample captured here reaches the stream port two cycles later.
module resampler_island (
    input  wire        core_clk,
    input  wire        core_rst_n_sync,
    input  wire        search_en,
    input  wire [15:0] cfg_step,

    input  wire        live_valid,
    input  wire [7:0]  live_data,
    input  wire [12:0] live_addr,
    input  wire        rpl_valid,
    input  wire        rpl_sof,
    input  wire        rpl_last,
    input  wire [7:0]  rpl_data,
    input  wire [12:0] rpl_addr,

    output reg         part_rst_n,
    output wire        smp_valid,
    output wire        smp_sof,
    output wire [7:0]  smp_data,
    output wire [16:0] smp_tag,
    output wire        overflow,
    output wire [7:0]  overflow_count
);

    // partition reset, released one cycle after the core's
    always @(posedge core_clk or negedge core_rst_n_sync) begin
        if (!core_rst_n_sync) begin
            part_rst_n <= 1'b0;
        end else begin
            part_rst_n <= 1'b1;
        end
    end

    // local copies of the search level and the step
    reg        search_on;
    reg [15:0] step;

    always @(posedge core_clk or negedge core_rst_n_sync) begin
        if (!core_rst_n_sync) begin
            search_on <= 1'b0;
            step      <= 16'h8000;
        end else begin
            search_on <= search_en;
            step      <= cfg_step;
        end
    end

    wire        in_valid;
    wire [7:0]  in_data;
    wire [12:0] in_addr;
    wire        in_restart;
    wire        stream_reset;
    wire        overflow_now;
    wire        queue_full_next;
    wire        queue_idle;
    wire        point_first;
    wire        point_second;
    wire        point_sof;
    wire [3:0]  phase_first;
    wire [3:0]  phase_second;
    wire [7:0]  point_base;
    wire [8:0]  point_diff;
    wire [12:0] point_addr;

    island_handover u_handover (
        .core_clk        (core_clk),
        .core_rst_n_sync (core_rst_n_sync),
        .search_on       (search_on),
        .queue_full      (queue_full_next),
        .queue_idle      (queue_idle),
        .live_valid      (live_valid),
        .live_data       (live_data),
        .live_addr       (live_addr),
        .rpl_valid       (rpl_valid),
        .rpl_sof         (rpl_sof),
        .rpl_last        (rpl_last),
        .rpl_data        (rpl_data),
        .rpl_addr        (rpl_addr),
        .in_valid        (in_valid),
        .in_data         (in_data),
        .in_addr         (in_addr),
        .in_restart      (in_restart),
        .stream_reset    (stream_reset)
    );

    island_resampler u_resampler (
        .core_clk        (core_clk),
        .core_rst_n_sync (core_rst_n_sync),
        .search_on       (search_on),
        .step            (step),
        .in_valid        (in_valid),
        .in_data         (in_data),
        .in_addr         (in_addr),
        .in_restart      (in_restart),
        .stream_reset    (stream_reset),
        .overflow_now    (overflow_now),
        .point_first     (point_first),
        .point_second    (point_second),
        .point_sof       (point_sof),
        .phase_first     (phase_first),
        .phase_second    (phase_second),
        .point_base      (point_base),
        .point_diff      (point_diff),
        .point_addr      (point_addr)
    );

    island_queue u_queue (
        .core_clk        (core_clk),
        .core_rst_n_sync (core_rst_n_sync),
        .search_on       (search_on),
        .point_first     (point_first),
        .point_second    (point_second),
        .point_sof       (point_sof),
        .phase_first     (phase_first),
        .phase_second    (phase_second),
        .point_base      (point_base),
        .point_diff      (point_diff),
        .point_addr      (point_addr),
        .overflow_now    (overflow_now),
        .full_next       (queue_full_next),
        .idle            (queue_idle),
        .smp_valid       (smp_valid),
        .smp_sof         (smp_sof),
        .smp_data        (smp_data),
        .smp_tag         (smp_tag),
        .overflow        (overflow),
        .overflow_count  (overflow_count)
    );

endmodule
