// Register block on reg_clk: AXI4-Lite registers, status and interrupt, and both ends of the
// toggle crossings to the core. Every flop that feeds the core resets synchronously, so a
// register reset changes nothing between clock edges. Core state is read directly as timed
// paths. The event copies follow their toggles in every cycle, so no reset makes an event.
module register_block (
    input  wire        reg_clk,
    input  wire        reg_rst_n_sync,
    input  wire        core_in_reset,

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

    output wire        capture_en,
    output wire        search_en,
    output wire [8:0]  cfg_threshold,
    output wire [31:0] cfg_sync_word,
    output wire [4:0]  cfg_sync_len,
    output wire [15:0] hyp_step0,
    output wire [15:0] hyp_step1,
    output wire [15:0] hyp_step2,
    output wire [15:0] hyp_step3,
    output wire [5:0]  hyp_dev_gain0,
    output wire [5:0]  hyp_dev_gain1,
    output wire [5:0]  hyp_dev_gain2,
    output wire [5:0]  hyp_dev_gain3,
    output wire [7:0]  hyp_offset_base0,
    output wire [7:0]  hyp_offset_base1,
    output wire [7:0]  hyp_offset_base2,
    output wire [7:0]  hyp_offset_base3,
    output wire [7:0]  hyp_offset_step0,
    output wire [7:0]  hyp_offset_step1,
    output wire [7:0]  hyp_offset_step2,
    output wire [7:0]  hyp_offset_step3,
    output reg  [15:0] replay_step,

    output reg         arm_toggle,
    output reg         replay_toggle,
    output reg         abort_toggle,

    input  wire        lock_toggle,
    input  wire        done_toggle,
    input  wire        overrun_toggle,
    input  wire        overflow_toggle,
    input  wire        rewind_err_toggle,

    input  wire [13:0] fill,
    input  wire [12:0] write_addr,
    input  wire [1:0]  lock_hyp,
    input  wire [2:0]  lock_bin,
    input  wire [8:0]  lock_score,
    input  wire [12:0] lock_addr,
    input  wire [3:0]  lock_phase,
    input  wire [7:0]  overflow_count0,
    input  wire [7:0]  overflow_count1,
    input  wire [7:0]  overflow_count2,
    input  wire [7:0]  overflow_count3,
    input  wire        armed,
    input  wire        replay_busy,
    input  wire        rewind_busy
);

    // register indices (byte offset / 4)
    localparam [5:0] INDEX_CTRL       = 6'h00;
    localparam [5:0] INDEX_COMMAND    = 6'h01;
    localparam [5:0] INDEX_STATUS     = 6'h02;
    localparam [5:0] INDEX_IRQ_ENABLE = 6'h03;
    localparam [5:0] INDEX_THRESHOLD  = 6'h04;
    localparam [5:0] INDEX_SYNC_WORD  = 6'h05;
    localparam [5:0] INDEX_SYNC_LEN   = 6'h06;
    localparam [5:0] INDEX_HYP_STEP0  = 6'h08;
    localparam [5:0] INDEX_HYP_STEP1  = 6'h09;
    localparam [5:0] INDEX_HYP_STEP2  = 6'h0A;
    localparam [5:0] INDEX_HYP_STEP3  = 6'h0B;
    localparam [5:0] INDEX_HYP_SLICE0 = 6'h0C;
    localparam [5:0] INDEX_HYP_SLICE1 = 6'h0D;
    localparam [5:0] INDEX_HYP_SLICE2 = 6'h0E;
    localparam [5:0] INDEX_HYP_SLICE3 = 6'h0F;
    localparam [5:0] INDEX_FILL       = 6'h10;
    localparam [5:0] INDEX_WRITE_ADDR = 6'h11;
    localparam [5:0] INDEX_LOCK_POS   = 6'h12;
    localparam [5:0] INDEX_LOCK_SCORE = 6'h13;
    localparam [5:0] INDEX_OVERFLOWS  = 6'h14;

    // HYP_STEP limits, 0.96 and 1.04 of nominal
    localparam [15:0] STEP_MIN = 16'd31457;
    localparam [15:0] STEP_MAX = 16'd34078;

    wire        write_en;
    wire [5:0]  write_index;
    wire [31:0] write_data;
    wire [3:0]  write_strb;
    wire [5:0]  read_index;
    reg  [31:0] read_data;

    register_axi_slave u_axi_slave (
        .reg_clk        (reg_clk),
        .reg_rst_n_sync (reg_rst_n_sync),
        .s_axi_awvalid  (s_axi_awvalid),
        .s_axi_awready  (s_axi_awready),
        .s_axi_awaddr   (s_axi_awaddr),
        .s_axi_wvalid   (s_axi_wvalid),
        .s_axi_wready   (s_axi_wready),
        .s_axi_wdata    (s_axi_wdata),
        .s_axi_wstrb    (s_axi_wstrb),
        .s_axi_bvalid   (s_axi_bvalid),
        .s_axi_bready   (s_axi_bready),
        .s_axi_bresp    (s_axi_bresp),
        .s_axi_arvalid  (s_axi_arvalid),
        .s_axi_arready  (s_axi_arready),
        .s_axi_araddr   (s_axi_araddr),
        .s_axi_rvalid   (s_axi_rvalid),
        .s_axi_rready   (s_axi_rready),
        .s_axi_rdata    (s_axi_rdata),
        .s_axi_rresp    (s_axi_rresp),
        .write_en       (write_en),
        .write_index    (write_index),
        .write_data     (write_data),
        .write_strb     (write_strb),
        .read_index     (read_index),
        .read_data      (read_data)
    );

    // register contents
    reg [1:0]  ctrl;
    reg [4:0]  irq_enable;
    reg [8:0]  threshold;
    reg [31:0] sync_word;
    reg [4:0]  sync_len;
    reg [63:0] step_all;
    reg [23:0] gain_all;
    reg [31:0] offset_base_all;
    reg [31:0] offset_step_all;
    reg [4:0]  sticky;

    // byte-merged values of the read-write registers
    wire [31:0] sync_word_merged;
    wire [4:0]  sync_len_merged;
    wire [4:0]  sync_len_new;

    assign sync_word_merged[7:0]   = write_strb[0] ? write_data[7:0]   : sync_word[7:0];
    assign sync_word_merged[15:8]  = write_strb[1] ? write_data[15:8]  : sync_word[15:8];
    assign sync_word_merged[23:16] = write_strb[2] ? write_data[23:16] : sync_word[23:16];
    assign sync_word_merged[31:24] = write_strb[3] ? write_data[31:24] : sync_word[31:24];

    assign sync_len_merged = write_strb[0] ? write_data[4:0] : sync_len;
    assign sync_len_new    = (sync_len_merged < 5'd15) ? 5'd15 : sync_len_merged;

    // per-hypothesis step with its limits
    wire [63:0] step_new;

    genvar h;
    generate
        for (h = 0; h < 4; h = h + 1) begin : hypothesis
            wire [15:0] step_merged;

            assign step_merged[7:0]  = write_strb[0] ? write_data[7:0]  : step_all[16*h +: 8];
            assign step_merged[15:8] = write_strb[1] ? write_data[15:8] : step_all[16*h+8 +: 8];

            assign step_new[16*h +: 16] = (step_merged < STEP_MIN) ? STEP_MIN :
                                          (step_merged > STEP_MAX) ? STEP_MAX :
                                          step_merged;
        end
    endgenerate

    // write decode
    wire       config_open;
    wire       write_ctrl;
    wire       write_command;
    wire       write_status;
    wire       write_irq_enable;
    wire       write_threshold;
    wire       write_sync_word;
    wire       write_sync_len;
    wire [3:0] write_step;
    wire [3:0] write_slice;

    // configuration is frozen while the search runs
    assign config_open      = ~ctrl[1];
    assign write_ctrl       = write_en & (write_index == INDEX_CTRL);
    assign write_command    = write_en & (write_index == INDEX_COMMAND);
    assign write_status     = write_en & (write_index == INDEX_STATUS);
    assign write_irq_enable = write_en & (write_index == INDEX_IRQ_ENABLE);
    assign write_threshold  = write_en & config_open & (write_index == INDEX_THRESHOLD);
    assign write_sync_word  = write_en & config_open & (write_index == INDEX_SYNC_WORD);
    assign write_sync_len   = write_en & config_open & (write_index == INDEX_SYNC_LEN);
    assign write_step[0]    = write_en & config_open & (write_index == INDEX_HYP_STEP0);
    assign write_step[1]    = write_en & config_open & (write_index == INDEX_HYP_STEP1);
    assign write_step[2]    = write_en & config_open & (write_index == INDEX_HYP_STEP2);
    assign write_step[3]    = write_en & config_open & (write_index == INDEX_HYP_STEP3);
    assign write_slice[0]   = write_en & config_open & (write_index == INDEX_HYP_SLICE0);
    assign write_slice[1]   = write_en & config_open & (write_index == INDEX_HYP_SLICE1);
    assign write_slice[2]   = write_en & config_open & (write_index == INDEX_HYP_SLICE2);
    assign write_slice[3]   = write_en & config_open & (write_index == INDEX_HYP_SLICE3);

    // read-write registers
    integer k;

    always @(posedge reg_clk) begin
        if (!reg_rst_n_sync) begin
            ctrl            <= 2'd0;
            irq_enable      <= 5'd0;
            threshold       <= 9'h0A0;
            sync_word       <= 32'd0;
            sync_len        <= 5'd31;
            step_all        <= {4{16'h8000}};
            gain_all        <= {4{6'd16}};
            offset_base_all <= 32'd0;
            offset_step_all <= 32'd0;
        end else begin
            if (write_ctrl & write_strb[0]) begin
                ctrl <= write_data[1:0];
            end
            if (write_irq_enable & write_strb[0]) begin
                irq_enable <= write_data[4:0];
            end
            if (write_threshold & write_strb[0]) begin
                threshold[7:0] <= write_data[7:0];
            end
            if (write_threshold & write_strb[1]) begin
                threshold[8] <= write_data[8];
            end
            if (write_sync_word) begin
                sync_word <= sync_word_merged;
            end
            if (write_sync_len) begin
                sync_len <= sync_len_new;
            end
            for (k = 0; k < 4; k = k + 1) begin
                if (write_step[k]) begin
                    step_all[16*k +: 16] <= step_new[16*k +: 16];
                end
                if (write_slice[k] & write_strb[0]) begin
                    gain_all[6*k +: 6] <= write_data[5:0];
                end
                if (write_slice[k] & write_strb[1]) begin
                    offset_base_all[8*k +: 8] <= write_data[15:8];
                end
                if (write_slice[k] & write_strb[2]) begin
                    offset_step_all[8*k +: 8] <= write_data[23:16];
                end
            end
        end
    end

    // replay pacing step, smallest of the four
    wire [15:0] step_min_low;
    wire [15:0] step_min_high;

    assign step_min_low  = (step_all[15:0] < step_all[31:16]) ? step_all[15:0] : step_all[31:16];
    assign step_min_high = (step_all[47:32] < step_all[63:48]) ? step_all[47:32] : step_all[63:48];

    always @(posedge reg_clk) begin
        if (!reg_rst_n_sync) begin
            replay_step <= 16'h8000;
        end else begin
            replay_step <= (step_min_low < step_min_high) ? step_min_low : step_min_high;
        end
    end

    // command toggles
    // A command written while the core is in reset is dropped here.
    always @(posedge reg_clk) begin
        if (!reg_rst_n_sync) begin
            arm_toggle    <= 1'b0;
            replay_toggle <= 1'b0;
            abort_toggle  <= 1'b0;
        end else if (write_command & ~core_in_reset) begin
            arm_toggle    <= arm_toggle ^ write_data[0];
            replay_toggle <= replay_toggle ^ write_data[1];
            abort_toggle  <= abort_toggle ^ write_data[2];
        end
    end

    // event copies, reloaded in every cycle
    // The toggles hold through a core reset, so an event that flipped one just before the reset
    // is still recorded, and the comparison needs no mask from the asynchronous core reset.
    wire [4:0] event_toggle;
    reg  [4:0] event_copy;
    wire [4:0] event_seen;

    assign event_toggle = {rewind_err_toggle, overflow_toggle, overrun_toggle, done_toggle, lock_toggle};

    always @(posedge reg_clk) begin
        event_copy <= event_toggle;
    end

    assign event_seen = event_toggle ^ event_copy;

    // sticky status
    // An event arriving with a clear of the same bit wins, so it is never lost.
    wire [4:0] sticky_clear;

    assign sticky_clear = write_status ? write_data[4:0] : 5'd0;

    always @(posedge reg_clk) begin
        if (!reg_rst_n_sync) begin
            sticky <= 5'd0;
        end else begin
            sticky <= event_seen | (sticky & ~sticky_clear);
        end
    end

    assign irq = (|(sticky & irq_enable)) & reg_rst_n_sync;

    // read mux
    // Core-domain values are cleared asynchronously by the core reset, so a read taken at the
    // edge where that clear arrives can return some bits old and some at their reset value.
    always @(*) begin
        case (read_index)
            INDEX_CTRL:       read_data = {30'd0, ctrl};
            INDEX_STATUS:     read_data = {20'd0, core_in_reset, rewind_busy, replay_busy, armed, 3'd0, sticky};
            INDEX_IRQ_ENABLE: read_data = {27'd0, irq_enable};
            INDEX_THRESHOLD:  read_data = {23'd0, threshold};
            INDEX_SYNC_WORD:  read_data = sync_word;
            INDEX_SYNC_LEN:   read_data = {27'd0, sync_len};
            INDEX_HYP_STEP0:  read_data = {16'd0, step_all[15:0]};
            INDEX_HYP_STEP1:  read_data = {16'd0, step_all[31:16]};
            INDEX_HYP_STEP2:  read_data = {16'd0, step_all[47:32]};
            INDEX_HYP_STEP3:  read_data = {16'd0, step_all[63:48]};
            INDEX_HYP_SLICE0: read_data = {8'd0, offset_step_all[7:0], offset_base_all[7:0], 2'd0, gain_all[5:0]};
            INDEX_HYP_SLICE1: read_data = {8'd0, offset_step_all[15:8], offset_base_all[15:8], 2'd0, gain_all[11:6]};
            INDEX_HYP_SLICE2: read_data = {8'd0, offset_step_all[23:16], offset_base_all[23:16], 2'd0, gain_all[17:12]};
            INDEX_HYP_SLICE3: read_data = {8'd0, offset_step_all[31:24], offset_base_all[31:24], 2'd0, gain_all[23:18]};
            INDEX_FILL:       read_data = {18'd0, fill};
            INDEX_WRITE_ADDR: read_data = {19'd0, write_addr};
            INDEX_LOCK_POS:   read_data = {1'b0, lock_bin, 2'd0, lock_hyp, 4'd0, lock_phase, 3'd0, lock_addr};
            INDEX_LOCK_SCORE: read_data = {23'd0, lock_score};
            INDEX_OVERFLOWS:  read_data = {overflow_count3, overflow_count2, overflow_count1, overflow_count0};
            default:          read_data = 32'd0;
        endcase
    end

    // configuration outputs
    assign capture_en       = ctrl[0];
    assign search_en        = ctrl[1];
    assign cfg_threshold    = threshold;
    assign cfg_sync_word    = sync_word;
    assign cfg_sync_len     = sync_len;
    assign hyp_step0        = step_all[15:0];
    assign hyp_step1        = step_all[31:16];
    assign hyp_step2        = step_all[47:32];
    assign hyp_step3        = step_all[63:48];
    assign hyp_dev_gain0    = gain_all[5:0];
    assign hyp_dev_gain1    = gain_all[11:6];
    assign hyp_dev_gain2    = gain_all[17:12];
    assign hyp_dev_gain3    = gain_all[23:18];
    assign hyp_offset_base0 = offset_base_all[7:0];
    assign hyp_offset_base1 = offset_base_all[15:8];
    assign hyp_offset_base2 = offset_base_all[23:16];
    assign hyp_offset_base3 = offset_base_all[31:24];
    assign hyp_offset_step0 = offset_step_all[7:0];
    assign hyp_offset_step1 = offset_step_all[15:8];
    assign hyp_offset_step2 = offset_step_all[23:16];
    assign hyp_offset_step3 = offset_step_all[31:24];

endmodule
