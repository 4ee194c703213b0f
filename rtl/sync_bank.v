`include "correlator_config.vh"

// Niverville-SYNC correlator bank: four correlator partitions behind their resampler islands,
// the sample history with replay and rewind, the winner select and the register block.
module sync_bank (
    input  wire        core_clk,
    input  wire        reg_clk,
    input  wire        core_rst_n,
    input  wire        reg_rst_n,

    input  wire        smp_valid,
    input  wire [7:0]  smp_data,

    output wire        lock_valid,
    output wire [1:0]  lock_hyp,
    output wire [2:0]  lock_bin,
    output wire [8:0]  lock_score,
    output wire [12:0] lock_addr,
    output wire [3:0]  lock_phase,

    input  wire        rwd_req_valid,
    output wire        rwd_req_ready,
    input  wire [10:0] rwd_req_addr,
    input  wire [10:0] rwd_req_len,
    output wire        rwd_valid,
    input  wire        rwd_ready,
    output wire [31:0] rwd_data,
    output wire        rwd_last,
    output wire        rwd_err,

    input  wire        s_axi_awvalid,
    output wire        s_axi_awready,
    input  wire [7:0]  s_axi_awaddr,
    input  wire        s_axi_wvalid,
    output wire        s_axi_wready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    output wire        s_axi_bvalid,
    input  wire        s_axi_bready,
    output wire [1:0]  s_axi_bresp,
    input  wire        s_axi_arvalid,
    output wire        s_axi_arready,
    input  wire [7:0]  s_axi_araddr,
    output wire        s_axi_rvalid,
    input  wire        s_axi_rready,
    output wire [31:0] s_axi_rdata,
    output wire [1:0]  s_axi_rresp,
    output wire        irq,

    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire [4*`CORRELATOR_SCAN_CHAINS+1:0] scan_in,
    output wire [4*`CORRELATOR_SCAN_CHAINS+1:0] scan_out
);

    localparam CHAINS = `CORRELATOR_SCAN_CHAINS;

    // resets
    wire core_rst_n_sync;
    wire reg_rst_n_sync;
    wire core_in_reset;
    wire reg_in_reset;

    clock_reset_control u_clock_reset_control (
        .core_clk        (core_clk),
        .reg_clk         (reg_clk),
        .core_rst_n      (core_rst_n),
        .reg_rst_n       (reg_rst_n),
        .scan_mode       (scan_mode),
        .core_rst_n_sync (core_rst_n_sync),
        .reg_rst_n_sync  (reg_rst_n_sync)
    );

    assign core_in_reset = ~core_rst_n_sync;
    assign reg_in_reset  = ~reg_rst_n_sync;

    // configuration from the register block
    wire        capture_en;
    wire        search_en;
    wire [8:0]  cfg_threshold;
    wire [31:0] cfg_sync_word;
    wire [4:0]  cfg_sync_len;
    wire [15:0] hyp_step0;
    wire [15:0] hyp_step1;
    wire [15:0] hyp_step2;
    wire [15:0] hyp_step3;
    wire [5:0]  hyp_dev_gain0;
    wire [5:0]  hyp_dev_gain1;
    wire [5:0]  hyp_dev_gain2;
    wire [5:0]  hyp_dev_gain3;
    wire [7:0]  hyp_offset_base0;
    wire [7:0]  hyp_offset_base1;
    wire [7:0]  hyp_offset_base2;
    wire [7:0]  hyp_offset_base3;
    wire [7:0]  hyp_offset_step0;
    wire [7:0]  hyp_offset_step1;
    wire [7:0]  hyp_offset_step2;
    wire [7:0]  hyp_offset_step3;
    wire [15:0] replay_step;

    // crossings
    wire arm_toggle;
    wire replay_toggle;
    wire abort_toggle;
    wire arm;
    wire replay_start;
    wire rewind_abort;
    wire lock_toggle;
    wire done_toggle;
    wire overrun_toggle;
    wire overflow_toggle;
    wire rewind_err_toggle;

    // core status
    wire [13:0] fill;
    wire [12:0] write_addr;
    wire [11:0] wr_word_ptr;
    wire [13:0] wr_ptr_next;
    wire [13:0] wr_fill_next;
    wire        wr_word_done;
    wire        armed;
    wire        replay_busy;
    wire        replay_done;
    wire        replay_overrun;
    wire        rewind_busy;
    wire        rewind_error;

    // live bus
    wire        live_valid;
    wire        live_sof;
    wire [7:0]  live_data;
    wire [12:0] live_addr;

    // replay bus
    wire        rpl_valid;
    wire        rpl_sof;
    wire        rpl_last;
    wire [7:0]  rpl_data;
    wire [12:0] rpl_addr;

    // history memory ports
    wire [3:0]  ram_p0_en;
    wire [3:0]  ram_p0_we;
    wire [8:0]  ram_p0_addr;
    wire [31:0] ram_p0_wdata;
    wire [31:0] ram_p0_rdata0;
    wire [31:0] ram_p0_rdata1;
    wire [31:0] ram_p0_rdata2;
    wire [31:0] ram_p0_rdata3;
    wire [3:0]  ram_p1_en;
    wire [8:0]  ram_p1_addr;
    wire [31:0] ram_p1_rdata0;
    wire [31:0] ram_p1_rdata1;
    wire [31:0] ram_p1_rdata2;
    wire [31:0] ram_p1_rdata3;

    // sample input and history
    input_station u_input_station (
        .core_clk        (core_clk),
        .core_rst_n_sync (core_rst_n_sync),
        .smp_valid       (smp_valid),
        .smp_data        (smp_data),
        .live_valid      (live_valid),
        .live_sof        (live_sof),
        .live_data       (live_data),
        .live_addr       (live_addr)
    );

    history_controller u_history_controller (
        .core_clk        (core_clk),
        .core_rst_n_sync (core_rst_n_sync),
        .live_valid      (live_valid),
        .live_sof        (live_sof),
        .live_data       (live_data),
        .live_addr       (live_addr),
        .capture_en      (capture_en),
        .search_en       (search_en),
        .replay_step     (replay_step),
        .replay_start    (replay_start),
        .rpl_valid       (rpl_valid),
        .rpl_sof         (rpl_sof),
        .rpl_last        (rpl_last),
        .rpl_data        (rpl_data),
        .rpl_addr        (rpl_addr),
        .replay_busy     (replay_busy),
        .replay_done     (replay_done),
        .replay_overrun  (replay_overrun),
        .fill            (fill),
        .write_addr      (write_addr),
        .wr_word_ptr     (wr_word_ptr),
        .wr_ptr_next     (wr_ptr_next),
        .wr_fill_next    (wr_fill_next),
        .wr_word_done    (wr_word_done),
        .ram_p0_en       (ram_p0_en),
        .ram_p0_we       (ram_p0_we),
        .ram_p0_addr     (ram_p0_addr),
        .ram_p0_wdata    (ram_p0_wdata),
        .ram_p0_rdata0   (ram_p0_rdata0),
        .ram_p0_rdata1   (ram_p0_rdata1),
        .ram_p0_rdata2   (ram_p0_rdata2),
        .ram_p0_rdata3   (ram_p0_rdata3)
    );

    history_ram u_history_ram_0 (
        .clk      (core_clk),
        .p0_en    (ram_p0_en[0]),
        .p0_we    (ram_p0_we[0]),
        .p0_addr  (ram_p0_addr),
        .p0_wdata (ram_p0_wdata),
        .p0_rdata (ram_p0_rdata0),
        .p1_en    (ram_p1_en[0]),
        .p1_addr  (ram_p1_addr),
        .p1_rdata (ram_p1_rdata0)
    );

    history_ram u_history_ram_1 (
        .clk      (core_clk),
        .p0_en    (ram_p0_en[1]),
        .p0_we    (ram_p0_we[1]),
        .p0_addr  (ram_p0_addr),
        .p0_wdata (ram_p0_wdata),
        .p0_rdata (ram_p0_rdata1),
        .p1_en    (ram_p1_en[1]),
        .p1_addr  (ram_p1_addr),
        .p1_rdata (ram_p1_rdata1)
    );

    history_ram u_history_ram_2 (
        .clk      (core_clk),
        .p0_en    (ram_p0_en[2]),
        .p0_we    (ram_p0_we[2]),
        .p0_addr  (ram_p0_addr),
        .p0_wdata (ram_p0_wdata),
        .p0_rdata (ram_p0_rdata2),
        .p1_en    (ram_p1_en[2]),
        .p1_addr  (ram_p1_addr),
        .p1_rdata (ram_p1_rdata2)
    );

    history_ram u_history_ram_3 (
        .clk      (core_clk),
        .p0_en    (ram_p0_en[3]),
        .p0_we    (ram_p0_we[3]),
        .p0_addr  (ram_p0_addr),
        .p0_wdata (ram_p0_wdata),
        .p0_rdata (ram_p0_rdata3),
        .p1_en    (ram_p1_en[3]),
        .p1_addr  (ram_p1_addr),
        .p1_rdata (ram_p1_rdata3)
    );

    rewind_engine u_rewind_engine (
        .core_clk        (core_clk),
        .core_rst_n_sync (core_rst_n_sync),
        .rwd_req_valid   (rwd_req_valid),
        .rwd_req_ready   (rwd_req_ready),
        .rwd_req_addr    (rwd_req_addr),
        .rwd_req_len     (rwd_req_len),
        .rwd_valid       (rwd_valid),
        .rwd_ready       (rwd_ready),
        .rwd_data        (rwd_data),
        .rwd_last        (rwd_last),
        .rwd_err         (rwd_err),
        .rewind_abort    (rewind_abort),
        .capture_en      (capture_en),
        .write_addr      (write_addr),
        .wr_word_ptr     (wr_word_ptr),
        .wr_ptr_next     (wr_ptr_next),
        .wr_fill_next    (wr_fill_next),
        .wr_word_done    (wr_word_done),
        .ram_p1_en       (ram_p1_en),
        .ram_p1_addr     (ram_p1_addr),
        .ram_p1_rdata0   (ram_p1_rdata0),
        .ram_p1_rdata1   (ram_p1_rdata1),
        .ram_p1_rdata2   (ram_p1_rdata2),
        .ram_p1_rdata3   (ram_p1_rdata3),
        .rewind_busy     (rewind_busy),
        .rewind_error    (rewind_error)
    );

    // hypothesis 0
    wire        part0_rst_n;
    wire        stream0_valid;
    wire        stream0_sof;
    wire [7:0]  stream0_data;
    wire [16:0] stream0_tag;
    wire        overflow0;
    wire [7:0]  overflow_count0;
    wire        res0_valid;
    wire [2:0]  res0_bin;
    wire [8:0]  res0_score;
    wire [16:0] res0_tag;

    resampler_island u_island_0 (
        .core_clk        (core_clk),
        .core_rst_n_sync (core_rst_n_sync),
        .search_en       (search_en),
        .cfg_step        (hyp_step0),
        .live_valid      (live_valid),
        .live_data       (live_data),
        .live_addr       (live_addr),
        .rpl_valid       (rpl_valid),
        .rpl_sof         (rpl_sof),
        .rpl_last        (rpl_last),
        .rpl_data        (rpl_data),
        .rpl_addr        (rpl_addr),
        .part_rst_n      (part0_rst_n),
        .smp_valid       (stream0_valid),
        .smp_sof         (stream0_sof),
        .smp_data        (stream0_data),
        .smp_tag         (stream0_tag),
        .overflow        (overflow0),
        .overflow_count  (overflow_count0)
    );

    correlator u_correlator_0 (
        .core_clk        (core_clk),
        .rst_n           (part0_rst_n),
        .smp_valid       (stream0_valid),
        .smp_sof         (stream0_sof),
        .smp_data        (stream0_data),
        .smp_tag         (stream0_tag),
        .cfg_sync_word   (cfg_sync_word),
        .cfg_sync_len    (cfg_sync_len),
        .cfg_dev_gain    (hyp_dev_gain0),
        .cfg_offset_base (hyp_offset_base0),
        .cfg_offset_step (hyp_offset_step0),
        .res_valid       (res0_valid),
        .res_bin         (res0_bin),
        .res_score       (res0_score),
        .res_tag         (res0_tag),
        .scan_en         (scan_en),
        .scan_mode       (scan_mode),
        .scan_in         (scan_in[0*CHAINS +: CHAINS]),
        .scan_out        (scan_out[0*CHAINS +: CHAINS])
    );

    // hypothesis 1
    wire        part1_rst_n;
    wire        stream1_valid;
    wire        stream1_sof;
    wire [7:0]  stream1_data;
    wire [16:0] stream1_tag;
    wire        overflow1;
    wire [7:0]  overflow_count1;
    wire        res1_valid;
    wire [2:0]  res1_bin;
    wire [8:0]  res1_score;
    wire [16:0] res1_tag;

    resampler_island u_island_1 (
        .core_clk        (core_clk),
        .core_rst_n_sync (core_rst_n_sync),
        .search_en       (search_en),
        .cfg_step        (hyp_step1),
        .live_valid      (live_valid),
        .live_data       (live_data),
        .live_addr       (live_addr),
        .rpl_valid       (rpl_valid),
        .rpl_sof         (rpl_sof),
        .rpl_last        (rpl_last),
        .rpl_data        (rpl_data),
        .rpl_addr        (rpl_addr),
        .part_rst_n      (part1_rst_n),
        .smp_valid       (stream1_valid),
        .smp_sof         (stream1_sof),
        .smp_data        (stream1_data),
        .smp_tag         (stream1_tag),
        .overflow        (overflow1),
        .overflow_count  (overflow_count1)
    );

    correlator u_correlator_1 (
        .core_clk        (core_clk),
        .rst_n           (part1_rst_n),
        .smp_valid       (stream1_valid),
        .smp_sof         (stream1_sof),
        .smp_data        (stream1_data),
        .smp_tag         (stream1_tag),
        .cfg_sync_word   (cfg_sync_word),
        .cfg_sync_len    (cfg_sync_len),
        .cfg_dev_gain    (hyp_dev_gain1),
        .cfg_offset_base (hyp_offset_base1),
        .cfg_offset_step (hyp_offset_step1),
        .res_valid       (res1_valid),
        .res_bin         (res1_bin),
        .res_score       (res1_score),
        .res_tag         (res1_tag),
        .scan_en         (scan_en),
        .scan_mode       (scan_mode),
        .scan_in         (scan_in[1*CHAINS +: CHAINS]),
        .scan_out        (scan_out[1*CHAINS +: CHAINS])
    );

    // hypothesis 2
    wire        part2_rst_n;
    wire        stream2_valid;
    wire        stream2_sof;
    wire [7:0]  stream2_data;
    wire [16:0] stream2_tag;
    wire        overflow2;
    wire [7:0]  overflow_count2;
    wire        res2_valid;
    wire [2:0]  res2_bin;
    wire [8:0]  res2_score;
    wire [16:0] res2_tag;

    resampler_island u_island_2 (
        .core_clk        (core_clk),
        .core_rst_n_sync (core_rst_n_sync),
        .search_en       (search_en),
        .cfg_step        (hyp_step2),
        .live_valid      (live_valid),
        .live_data       (live_data),
        .live_addr       (live_addr),
        .rpl_valid       (rpl_valid),
        .rpl_sof         (rpl_sof),
        .rpl_last        (rpl_last),
        .rpl_data        (rpl_data),
        .rpl_addr        (rpl_addr),
        .part_rst_n      (part2_rst_n),
        .smp_valid       (stream2_valid),
        .smp_sof         (stream2_sof),
        .smp_data        (stream2_data),
        .smp_tag         (stream2_tag),
        .overflow        (overflow2),
        .overflow_count  (overflow_count2)
    );

    correlator u_correlator_2 (
        .core_clk        (core_clk),
        .rst_n           (part2_rst_n),
        .smp_valid       (stream2_valid),
        .smp_sof         (stream2_sof),
        .smp_data        (stream2_data),
        .smp_tag         (stream2_tag),
        .cfg_sync_word   (cfg_sync_word),
        .cfg_sync_len    (cfg_sync_len),
        .cfg_dev_gain    (hyp_dev_gain2),
        .cfg_offset_base (hyp_offset_base2),
        .cfg_offset_step (hyp_offset_step2),
        .res_valid       (res2_valid),
        .res_bin         (res2_bin),
        .res_score       (res2_score),
        .res_tag         (res2_tag),
        .scan_en         (scan_en),
        .scan_mode       (scan_mode),
        .scan_in         (scan_in[2*CHAINS +: CHAINS]),
        .scan_out        (scan_out[2*CHAINS +: CHAINS])
    );

    // hypothesis 3
    wire        part3_rst_n;
    wire        stream3_valid;
    wire        stream3_sof;
    wire [7:0]  stream3_data;
    wire [16:0] stream3_tag;
    wire        overflow3;
    wire [7:0]  overflow_count3;
    wire        res3_valid;
    wire [2:0]  res3_bin;
    wire [8:0]  res3_score;
    wire [16:0] res3_tag;

    resampler_island u_island_3 (
        .core_clk        (core_clk),
        .core_rst_n_sync (core_rst_n_sync),
        .search_en       (search_en),
        .cfg_step        (hyp_step3),
        .live_valid      (live_valid),
        .live_data       (live_data),
        .live_addr       (live_addr),
        .rpl_valid       (rpl_valid),
        .rpl_sof         (rpl_sof),
        .rpl_last        (rpl_last),
        .rpl_data        (rpl_data),
        .rpl_addr        (rpl_addr),
        .part_rst_n      (part3_rst_n),
        .smp_valid       (stream3_valid),
        .smp_sof         (stream3_sof),
        .smp_data        (stream3_data),
        .smp_tag         (stream3_tag),
        .overflow        (overflow3),
        .overflow_count  (overflow_count3)
    );

    correlator u_correlator_3 (
        .core_clk        (core_clk),
        .rst_n           (part3_rst_n),
        .smp_valid       (stream3_valid),
        .smp_sof         (stream3_sof),
        .smp_data        (stream3_data),
        .smp_tag         (stream3_tag),
        .cfg_sync_word   (cfg_sync_word),
        .cfg_sync_len    (cfg_sync_len),
        .cfg_dev_gain    (hyp_dev_gain3),
        .cfg_offset_base (hyp_offset_base3),
        .cfg_offset_step (hyp_offset_step3),
        .res_valid       (res3_valid),
        .res_bin         (res3_bin),
        .res_score       (res3_score),
        .res_tag         (res3_tag),
        .scan_en         (scan_en),
        .scan_mode       (scan_mode),
        .scan_in         (scan_in[3*CHAINS +: CHAINS]),
        .scan_out        (scan_out[3*CHAINS +: CHAINS])
    );

    // top-level chains are stitched at scan insertion
    assign scan_out[4*CHAINS +: 2] = 2'b00;

    // lock output
    winner_select u_winner_select (
        .core_clk        (core_clk),
        .core_rst_n_sync (core_rst_n_sync),
        .search_en       (search_en),
        .arm             (arm),
        .cfg_threshold   (cfg_threshold),
        .res0_valid      (res0_valid),
        .res0_bin        (res0_bin),
        .res0_score      (res0_score),
        .res0_tag        (res0_tag),
        .res1_valid      (res1_valid),
        .res1_bin        (res1_bin),
        .res1_score      (res1_score),
        .res1_tag        (res1_tag),
        .res2_valid      (res2_valid),
        .res2_bin        (res2_bin),
        .res2_score      (res2_score),
        .res2_tag        (res2_tag),
        .res3_valid      (res3_valid),
        .res3_bin        (res3_bin),
        .res3_score      (res3_score),
        .res3_tag        (res3_tag),
        .lock_valid      (lock_valid),
        .lock_hyp        (lock_hyp),
        .lock_bin        (lock_bin),
        .lock_score      (lock_score),
        .lock_addr       (lock_addr),
        .lock_phase      (lock_phase),
        .armed           (armed)
    );

    // crossings between the domains
    core_commands u_core_commands (
        .core_clk        (core_clk),
        .core_rst_n_sync (core_rst_n_sync),
        .reg_in_reset    (reg_in_reset),
        .arm_toggle      (arm_toggle),
        .replay_toggle   (replay_toggle),
        .abort_toggle    (abort_toggle),
        .arm             (arm),
        .replay_start    (replay_start),
        .rewind_abort    (rewind_abort)
    );

    core_events u_core_events (
        .core_clk          (core_clk),
        .reg_in_reset      (reg_in_reset),
        .lock_strobe       (lock_valid),
        .replay_done       (replay_done),
        .replay_overrun    (replay_overrun),
        .overflow          (overflow0 | overflow1 | overflow2 | overflow3),
        .rewind_error      (rewind_error),
        .lock_toggle       (lock_toggle),
        .done_toggle       (done_toggle),
        .overrun_toggle    (overrun_toggle),
        .overflow_toggle   (overflow_toggle),
        .rewind_err_toggle (rewind_err_toggle)
    );

    // registers
    register_block u_register_block (
        .reg_clk           (reg_clk),
        .reg_rst_n_sync    (reg_rst_n_sync),
        .core_in_reset     (core_in_reset),
        .s_axi_awvalid     (s_axi_awvalid),
        .s_axi_awready     (s_axi_awready),
        .s_axi_awaddr      (s_axi_awaddr),
        .s_axi_wvalid      (s_axi_wvalid),
        .s_axi_wready      (s_axi_wready),
        .s_axi_wdata       (s_axi_wdata),
        .s_axi_wstrb       (s_axi_wstrb),
        .s_axi_bvalid      (s_axi_bvalid),
        .s_axi_bready      (s_axi_bready),
        .s_axi_bresp       (s_axi_bresp),
        .s_axi_arvalid     (s_axi_arvalid),
        .s_axi_arready     (s_axi_arready),
        .s_axi_araddr      (s_axi_araddr),
        .s_axi_rvalid      (s_axi_rvalid),
        .s_axi_rready      (s_axi_rready),
        .s_axi_rdata       (s_axi_rdata),
        .s_axi_rresp       (s_axi_rresp),
        .irq               (irq),
        .capture_en        (capture_en),
        .search_en         (search_en),
        .cfg_threshold     (cfg_threshold),
        .cfg_sync_word     (cfg_sync_word),
        .cfg_sync_len      (cfg_sync_len),
        .hyp_step0         (hyp_step0),
        .hyp_step1         (hyp_step1),
        .hyp_step2         (hyp_step2),
        .hyp_step3         (hyp_step3),
        .hyp_dev_gain0     (hyp_dev_gain0),
        .hyp_dev_gain1     (hyp_dev_gain1),
        .hyp_dev_gain2     (hyp_dev_gain2),
        .hyp_dev_gain3     (hyp_dev_gain3),
        .hyp_offset_base0  (hyp_offset_base0),
        .hyp_offset_base1  (hyp_offset_base1),
        .hyp_offset_base2  (hyp_offset_base2),
        .hyp_offset_base3  (hyp_offset_base3),
        .hyp_offset_step0  (hyp_offset_step0),
        .hyp_offset_step1  (hyp_offset_step1),
        .hyp_offset_step2  (hyp_offset_step2),
        .hyp_offset_step3  (hyp_offset_step3),
        .replay_step       (replay_step),
        .arm_toggle        (arm_toggle),
        .replay_toggle     (replay_toggle),
        .abort_toggle      (abort_toggle),
        .lock_toggle       (lock_toggle),
        .done_toggle       (done_toggle),
        .overrun_toggle    (overrun_toggle),
        .overflow_toggle   (overflow_toggle),
        .rewind_err_toggle (rewind_err_toggle),
        .fill              (fill),
        .write_addr        (write_addr),
        .lock_hyp          (lock_hyp),
        .lock_bin          (lock_bin),
        .lock_score        (lock_score),
        .lock_addr         (lock_addr),
        .lock_phase        (lock_phase),
        .overflow_count0   (overflow_count0),
        .overflow_count1   (overflow_count1),
        .overflow_count2   (overflow_count2),
        .overflow_count3   (overflow_count3),
        .armed             (armed),
        .replay_busy       (replay_busy),
        .rewind_busy       (rewind_busy)
    );

endmodule
