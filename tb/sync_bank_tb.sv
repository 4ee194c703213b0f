// Self-checking top-level testbench of sync_bank
`timescale 1ns/1ps
`include "correlator_config.vh"

module sync_bank_tb;

  // register map
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] COMMAND = 8'h04;
  localparam logic [7:0] STATUS = 8'h08;
  localparam logic [7:0] IRQ_ENABLE = 8'h0C;
  localparam logic [7:0] THRESHOLD = 8'h10;
  localparam logic [7:0] SYNC_WORD = 8'h14;
  localparam logic [7:0] SYNC_LEN = 8'h18;
  localparam logic [7:0] HYP_STEP0 = 8'h20;
  localparam logic [7:0] HYP_SLICE0 = 8'h30;
  localparam logic [7:0] FILL = 8'h40;
  localparam logic [7:0] WRITE_ADDR = 8'h44;
  localparam logic [7:0] LOCK_POS = 8'h48;
  localparam logic [7:0] LOCK_SCORE = 8'h4C;
  localparam logic [7:0] OVERFLOWS = 8'h50;

  localparam int CAPTURE_EN = 1;
  localparam int SEARCH_EN = 2;
  localparam int ARM = 1;
  localparam int REPLAY = 2;
  localparam int REWIND_ABORT = 4;
  localparam int ST_LOCK = 1 << 0;
  localparam int ST_REPLAY_DONE = 1 << 1;
  localparam int ST_REPLAY_OVERRUN = 1 << 2;
  localparam int ST_OVERFLOW = 1 << 3;
  localparam int ST_REWIND_ERR = 1 << 4;
  localparam int ST_ARMED = 1 << 8;
  localparam int ST_REPLAY_BUSY = 1 << 9;
  localparam int ST_REWIND_BUSY = 1 << 10;
  localparam int ST_CORE_RESET = 1 << 11;
  localparam int STEP_MIN = 31457;

  // case file layout
  localparam int CFG_WORDS = 64 * 9;
  localparam int SMP_WORDS = 32768;
  localparam int LOCK_WORDS = 512;
  localparam int ARM_AFTER = 16'h100;
  localparam int F_FINAL = 1;
  localparam int F_FIRST = 2;
  localparam int F_EXACT = 4;

  localparam int RECORD = 1 << 18;
  localparam int BINS = `CORRELATOR_NUM_BINS;

  // ports
  logic core_clk;
  logic reg_clk;
  logic core_rst_n;
  logic reg_rst_n;
  logic smp_valid;
  logic [7:0] smp_data;
  wire lock_valid;
  wire [1:0] lock_hyp;
  wire [2:0] lock_bin;
  wire [8:0] lock_score;
  wire [12:0] lock_addr;
  wire [3:0] lock_phase;
  logic rwd_req_valid;
  wire rwd_req_ready;
  logic [10:0] rwd_req_addr;
  logic [10:0] rwd_req_len;
  wire rwd_valid;
  logic rwd_ready;
  wire [31:0] rwd_data;
  wire rwd_last;
  wire rwd_err;
  logic s_axi_awvalid;
  wire s_axi_awready;
  logic [7:0] s_axi_awaddr;
  logic s_axi_wvalid;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  wire s_axi_bvalid;
  logic s_axi_bready;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  wire s_axi_arready;
  logic [7:0] s_axi_araddr;
  wire s_axi_rvalid;
  logic s_axi_rready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire irq;

  sync_bank dut (
    .core_clk(core_clk),
    .reg_clk(reg_clk),
    .core_rst_n(core_rst_n),
    .reg_rst_n(reg_rst_n),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .lock_valid(lock_valid),
    .lock_hyp(lock_hyp),
    .lock_bin(lock_bin),
    .lock_score(lock_score),
    .lock_addr(lock_addr),
    .lock_phase(lock_phase),
    .rwd_req_valid(rwd_req_valid),
    .rwd_req_ready(rwd_req_ready),
    .rwd_req_addr(rwd_req_addr),
    .rwd_req_len(rwd_req_len),
    .rwd_valid(rwd_valid),
    .rwd_ready(rwd_ready),
    .rwd_data(rwd_data),
    .rwd_last(rwd_last),
    .rwd_err(rwd_err),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .irq(irq),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in('0),
    .scan_out()
  );

  // bench state

  typedef struct {
    longint cycle;
    int hyp;
    int bin;
    int score;
    int addr;
    int phase;
  } strobe_t;

  typedef enum int {RW_FULL, RW_ERR_FIRST, RW_ERR_LATER, RW_ANY} rewind_mode_t;

  real period_ns;
  longint cyc;
  event drive_ev;
  event sample_ev;
  string test_name;
  int errors;
  longint watchdog_cycles;

  logic [31:0] cfg_mem [0:CFG_WORDS-1];
  logic [15:0] smp_mem [0:SMP_WORDS-1];
  logic [63:0] lock_mem [0:LOCK_WORDS-1];

  longint last_b_edge;
  longint last_ar_edge;
  longint last_aw_edge;
  longint last_w_edge;
  int axi_timeout;

  byte smp_value [0:RECORD-1];
  bit smp_taken [0:RECORD-1];
  longint smp_time [0:8191];
  longint smp_abs_time [0:RECORD-1];
  int abs_count;
  int writer_abs;
  int fill_count;
  bit capture_on;
  bit core_in_reset;
  bit core_in_reset_settled;
  bit reg_in_reset;
  int arm_flags;
  int arms_done;
  int irq_mask;
  bit sending;

  strobe_t strobes[$];
  strobe_t last_strobe;
  bit measure_latency;
  int worst_latency;
  int latency_count;
  // Per hypothesis, numbered by partition (lock_hyp), then bin (lock_bin). The loops over them run to a
  // variable, not a constant, so that Verilator keeps them as loops rather than unrolling them.
  int hypotheses = 4 * BINS;
  int bin_worst_latency [0:4*BINS-1];
  int bin_latency_count [0:4*BINS-1];
  bit lock_seen_since_reset;
  longint irq_rise_cycle;
  logic irq_previous;

  bit rq_active;
  bit rq_presenting;
  int rq_id;
  int rq_first_abs;
  int rq_len;
  int rq_beats;
  rewind_mode_t rq_mode;
  int rq_result;
  int rq_done_count;
  longint rq_accept_edge;
  longint rq_last_edge;
  bit rq_stall;
  bit rq_hold;
  logic [15:0] stall_lfsr;
  logic previous_valid;
  logic previous_ready;
  logic [33:0] previous_beat;
  longint beat_seen_cycle;
  bit ready_fault;
  bit previous_ready_fault;
  int stray_beats;
  longint abort_edge;
  int abort_words;
  bit rq_quiet;
  string rq_fault;
  int sweep_faults;
  logic [15:0] noise_lfsr;
  bit input_stop;
  logic [7:0] steady_value;

  // clocks and bench time

  // Both clocks change in one time step, so a reg_clk flop sees the core values from before the shared edge.
  initial begin
    core_clk = 1'b0;
    reg_clk = 1'b0;
    cyc = 0;
    period_ns = 13.333;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 13.333;
    #(period_ns / 2.0);
    forever begin
      core_clk = 1'b1;
      reg_clk = ~reg_clk;
      cyc = cyc + 1;
      #(period_ns / 4.0);
      ->drive_ev;
      #(period_ns / 4.0);
      core_clk = 1'b0;
      #(period_ns / 4.0);
      ->sample_ev;
      #(period_ns / 4.0);
    end
  end

  initial begin
    @(drive_ev);
    while (cyc < watchdog_cycles) @(drive_ev);
    fail($sformatf("watchdog: run still going at cycle %0d", cyc));
    finish_run();
  end

  // The twentieth error ends the run. fail() is inlined at each of its many calls, so it only raises an
  // event, and the one block below ends the run with its reports.
  event too_many_errors;
  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %s: %s (cycle %0d, %0t)", test_name, message, cyc, $time);
    if (errors >= 20) -> too_many_errors;
  endfunction

  initial begin
    @(too_many_errors);
    finish_run();
  end

  function automatic void check(input bit condition, input string message);
    if (!condition) fail(message);
  endfunction

  function automatic void report_latency();
    for (int number = 0; number < hypotheses; number++) begin
      if (bin_latency_count[number] == 0) begin
        $display("latency hypothesis %0d partition %0d bin %0d no lock", number, number / BINS, number % BINS);
      end else begin
        $display("latency hypothesis %0d partition %0d bin %0d worst %0d cycles over %0d strobe%s", number,
                 number / BINS, number % BINS, bin_worst_latency[number], bin_latency_count[number],
                 bin_latency_count[number] == 1 ? "" : "s");
      end
    end
  endfunction

  // The per-hypothesis report runs when the run ends. In finish_run at the end of the main block, Verilator
  // took latency_count for the 0 that the block set at its start (other processes count it) and left the
  // report out.
  final begin
    if (latency_count > 0) report_latency();
  end

  function automatic void finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endfunction

  task automatic cycles(input int count);
    repeat (count) @(drive_ev);
  endtask

  // drive point right after a reg_clk rising edge, and sample point right before one
  task automatic reg_drive_point();
    do @(drive_ev); while (reg_clk !== 1'b1);
  endtask

  task automatic reg_sample_point();
    do @(sample_ev); while (reg_clk !== 1'b0);
  endtask

  // case files

  task automatic load_case(input string name);
    string path;
    for (int i = 0; i < CFG_WORDS; i++) cfg_mem[i] = 32'hFFFF_FFFF;
    path = {"tests/cases/", name, ".cfg"};
    $readmemh(path, cfg_mem);
    path = {"tests/cases/", name, ".smp"};
    $readmemh(path, smp_mem);
    path = {"tests/cases/", name, ".lock"};
    $readmemh(path, lock_mem);
    if (cfg_mem[0] == 32'hFFFF_FFFF || cfg_mem[0] == 0 || cfg_mem[1] > SMP_WORDS || cfg_mem[2] > LOCK_WORDS) begin
      fail({"case ", name, " did not load"});
      finish_run();
    end
  endtask

  function automatic int seg_word(input int segment, input int index);
    return int'(cfg_mem[64 * (segment + 1) + index]);
  endfunction

  function automatic int seg_start(input int segment);
    return seg_word(segment, 11);
  endfunction

  function automatic int seg_count(input int segment);
    return seg_word(segment, 12);
  endfunction

  function automatic int seg_param(input int segment, input int index);
    return seg_word(segment, 16 + index);
  endfunction

  function automatic int seg_threshold(input int segment);
    int value;
    value = seg_word(segment, 0) & 'h1FF;
    return value >= 256 ? value - 512 : value;
  endfunction

  // AXI4-Lite master

  task automatic axi_write_ex(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb,
                              input int aw_delay, input int w_delay);
    bit aw_done;
    bit w_done;
    bit b_done;
    int step;
    longint both_edge;
    aw_done = 0;
    w_done = 0;
    b_done = 0;
    step = 0;
    while (!b_done) begin
      reg_drive_point();
      s_axi_awvalid = !aw_done && step >= aw_delay;
      s_axi_awaddr = addr;
      s_axi_wvalid = !w_done && step >= w_delay;
      s_axi_wdata = data;
      s_axi_wstrb = strb;
      s_axi_bready = 1'b1;
      reg_sample_point();
      if (s_axi_bvalid === 1'b1) begin
        check(aw_done && w_done, $sformatf("write 0x%02x: bvalid before the write was taken", addr));
        check(s_axi_bresp === 2'b00, $sformatf("write 0x%02x: bresp %b", addr, s_axi_bresp));
        b_done = 1;
        last_b_edge = cyc + 1;
        if (!reg_in_reset && last_b_edge != both_edge + 4)
          fail($sformatf("write 0x%02x: response taken %0d core cycles after the later handshake, expected 4",
                         addr, last_b_edge - both_edge));
      end
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        aw_done = 1;
        last_aw_edge = cyc + 1;
        both_edge = cyc + 1;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        w_done = 1;
        last_w_edge = cyc + 1;
        both_edge = cyc + 1;
      end
      step++;
      if (step > axi_timeout) begin
        fail($sformatf("write 0x%02x: no response", addr));
        b_done = 1;
      end
    end
    reg_drive_point();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_write(input logic [7:0] addr, input logic [31:0] data);
    axi_write_ex(addr, data, 4'hF, 0, 0);
  endtask

  task automatic axi_read_ex(input logic [7:0] addr, input int ar_delay, output logic [31:0] data);
    bit ar_done;
    bit r_done;
    int step;
    ar_done = 0;
    r_done = 0;
    step = 0;
    data = 'x;
    while (!r_done) begin
      reg_drive_point();
      s_axi_arvalid = !ar_done && step >= ar_delay;
      s_axi_araddr = addr;
      s_axi_rready = 1'b1;
      reg_sample_point();
      if (s_axi_rvalid === 1'b1) begin
        check(ar_done, $sformatf("read 0x%02x: rvalid before the address was taken", addr));
        check(s_axi_rresp === 2'b00, $sformatf("read 0x%02x: rresp %b", addr, s_axi_rresp));
        check(!$isunknown(s_axi_rdata), $sformatf("read 0x%02x: unknown data", addr));
        data = s_axi_rdata;
        r_done = 1;
        if (!reg_in_reset && cyc + 1 != last_ar_edge + 2)
          fail($sformatf("read 0x%02x: answered %0d core cycles after the address, expected 2", addr,
                         cyc + 1 - last_ar_edge));
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        ar_done = 1;
        last_ar_edge = cyc + 1;
      end
      step++;
      if (step > axi_timeout) begin
        fail($sformatf("read 0x%02x: no response", addr));
        r_done = 1;
      end
    end
    reg_drive_point();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] addr, output logic [31:0] data);
    axi_read_ex(addr, 0, data);
  endtask

  task automatic expect_reg(input logic [7:0] addr, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    axi_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register 0x%02x reads 0x%08x, expected 0x%08x under mask 0x%08x", what, addr, data,
                     value, mask));
  endtask

  // sample input and the bench's record of it

  function automatic void record_sample(input logic [7:0] value);
    if (core_in_reset) return;
    if (abs_count >= RECORD) begin
      fail("sample record full");
      return;
    end
    smp_value[abs_count] = value;
    smp_taken[abs_count] = capture_on;
    smp_time[abs_count % 8192] = cyc;
    smp_abs_time[abs_count] = cyc;
    if (capture_on && fill_count < 8192) fill_count++;
    abs_count++;
    if (capture_on) writer_abs = abs_count;
  endfunction

  // Presents one sample at a drive point; the following rising edge takes it.
  function automatic void present(input logic [7:0] value);
    smp_valid = 1'b1;
    smp_data = value;
    record_sample(value);
  endfunction

  // spacing 0 is the demodulator's 4 Msps (75 cycles per 4 samples), otherwise cycles per sample
  task automatic send(input int first, input int count, input int spacing);
    int gap;
    for (int i = 0; i < count; i++) begin
      gap = spacing == 0 ? (i % 4 == 3 ? 18 : 19) : spacing;
      @(drive_ev);
      present(smp_mem[first + i][7:0]);
      if ((smp_mem[first + i] & ARM_AFTER) != 0) arm_flags++;
      for (int j = 1; j < gap; j++) begin
        @(drive_ev);
        smp_valid = 1'b0;
      end
    end
    @(drive_ev);
    smp_valid = 1'b0;
  endtask

  task automatic send_value(input logic [7:0] value, input int count, input int spacing);
    for (int i = 0; i < count; i++) begin
      @(drive_ev);
      present(value);
      for (int j = 1; j < spacing; j++) begin
        @(drive_ev);
        smp_valid = 1'b0;
      end
    end
    @(drive_ev);
    smp_valid = 1'b0;
  endtask

  function automatic int write_addr();
    return abs_count % 8192;
  endfunction

  // lock output monitor

  function automatic int signed9(input logic [8:0] value);
    return value[8] ? int'(value) - 512 : int'(value);
  endfunction

  always @(sample_ev) begin
    strobe_t strobe;
    int latency;
    if (core_rst_n === 1'b0) lock_seen_since_reset = 0;
    if (cyc > 4 && core_rst_n === 1'b1
        && $isunknown({lock_valid, lock_hyp, lock_bin, lock_score, lock_addr, lock_phase}))
      fail("unknown value on the lock outputs");
    if (core_in_reset_settled) begin
      if ({lock_valid, lock_hyp, lock_bin, lock_score, lock_addr, lock_phase} !== '0 && cyc > 4)
        fail("lock outputs not 0 during the core reset");
    end else if (lock_valid === 1'b1) begin
      strobe.cycle = cyc;
      strobe.hyp = lock_hyp;
      strobe.bin = lock_bin;
      strobe.score = signed9(lock_score);
      strobe.addr = lock_addr;
      strobe.phase = lock_phase;
      strobes.push_back(strobe);
      last_strobe = strobe;
      lock_seen_since_reset = 1;
      if (measure_latency) begin
        latency = int'(cyc - smp_time[strobe.addr]);
        latency_count++;
        if (latency > worst_latency) worst_latency = latency;
        if (strobe.bin < BINS) begin
          bin_latency_count[BINS * strobe.hyp + strobe.bin]++;
          if (latency > bin_worst_latency[BINS * strobe.hyp + strobe.bin])
            bin_worst_latency[BINS * strobe.hyp + strobe.bin] = latency;
        end
        if (latency > 18 || latency < 1)
          fail($sformatf("lock latency %0d cycles for address %0d, the limit is 18", latency, strobe.addr));
      end
    end else if (!lock_seen_since_reset) begin
      if ({lock_hyp, lock_bin, lock_score, lock_addr, lock_phase} !== '0)
        fail("lock outputs not 0 after the core reset before the first strobe");
    end else begin
      if (lock_hyp !== 2'(last_strobe.hyp) || lock_bin !== 3'(last_strobe.bin)
          || signed9(lock_score) != last_strobe.score || lock_addr !== 13'(last_strobe.addr)
          || lock_phase !== 4'(last_strobe.phase))
        fail("lock fields changed without a strobe");
    end
  end

  // interrupt edges

  always @(sample_ev) begin
    if (irq === 1'b1 && irq_previous !== 1'b1) irq_rise_cycle = cyc;
    irq_previous = irq;
  end

  task automatic wait_irq_rise(input longint after, input int limit, output longint at);
    longint start;
    start = cyc;
    at = -1;
    while (cyc - start < limit) begin
      @(sample_ev);
      if (irq === 1'b1 && irq_rise_cycle > after) begin
        at = irq_rise_cycle;
        return;
      end
    end
    fail("irq did not rise");
  endtask

  // resets

  // The pin falls and rises between edges. The logic leaves reset at the second edge after the rise, so these
  // return one drive point early and the caller's next drive point presents to the first running edge.
  task automatic core_reset_begin();
    @(drive_ev);
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    smp_valid = 1'b0;
    rwd_req_valid = 1'b0;
    @(drive_ev);
    core_in_reset_settled = 1'b1;
  endtask

  task automatic core_reset_end();
    @(drive_ev);
    core_rst_n = 1'b1;
    @(drive_ev);
    core_in_reset = 1'b0;
    core_in_reset_settled = 1'b0;
    abs_count = 0;
    writer_abs = 0;
    fill_count = 0;
    rewind_abandon();
  endtask

  task automatic core_reset(input int length);
    core_reset_begin();
    cycles(length);
    core_reset_end();
  endtask

  task automatic reg_reset_begin();
    reg_drive_point();
    reg_rst_n = 1'b0;
    reg_in_reset = 1'b1;
    capture_on = 1'b0;
    irq_mask = 0;
  endtask

  task automatic reg_reset_end();
    reg_drive_point();
    reg_rst_n = 1'b1;
    reg_drive_point();
    reg_in_reset = 1'b0;
  endtask

  // ready signals low through the register reset
  always @(sample_ev) begin
    if (reg_in_reset && reg_rst_n === 1'b0 && reg_clk === 1'b0 && cyc > 4) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0
          || s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
        fail("AXI ready or valid during the register reset");
      if (irq !== 1'b0) fail("irq during the register reset");
    end
    if (core_in_reset_settled && core_rst_n === 1'b0 && cyc > 4) begin
      if (rwd_valid !== 1'b0 || rwd_req_ready !== 1'b0) fail("rewind port active during the core reset");
    end
  end

  task automatic reset_all();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_in_reset = 1'b1;
    reg_in_reset = 1'b1;
    smp_valid = 1'b0;
    smp_data = 8'h00;
    rwd_req_valid = 1'b0;
    rwd_req_addr = '0;
    rwd_req_len = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    capture_on = 1'b0;
    cycles(6);
    core_in_reset_settled = 1'b1;
    reg_reset_end();
    core_reset_end();
    cycles(2);
  endtask

  // configuration

  task automatic configure(input int segment);
    axi_write(THRESHOLD, seg_word(segment, 0));
    axi_write(SYNC_WORD, seg_word(segment, 1));
    axi_write(SYNC_LEN, seg_word(segment, 2));
    for (int hyp = 0; hyp < 4; hyp++) begin
      axi_write(HYP_STEP0 + 8'(4 * hyp), seg_word(segment, 3 + hyp));
      axi_write(HYP_SLICE0 + 8'(4 * hyp), seg_word(segment, 7 + hyp));
    end
    expect_reg(THRESHOLD, 'h1FF, seg_word(segment, 0), "configuration");
    expect_reg(SYNC_WORD, '1, seg_word(segment, 1), "configuration");
    expect_reg(SYNC_LEN, 'h1F, seg_word(segment, 2), "configuration");
    for (int hyp = 0; hyp < 4; hyp++) begin
      expect_reg(HYP_STEP0 + 8'(4 * hyp), 'hFFFF, seg_word(segment, 3 + hyp), "configuration");
      expect_reg(HYP_SLICE0 + 8'(4 * hyp), 'hFFFF3F, seg_word(segment, 7 + hyp), "configuration");
    end
  endtask

  // A CTRL write is followed by a quiet gap, so no sample meets the change in the core.
  task automatic set_ctrl(input bit capture, input bit search);
    axi_write(CTRL, (search ? SEARCH_EN : 0) | (capture ? CAPTURE_EN : 0));
    cycles(8);
    if (capture && !capture_on) begin
      fill_count = 0;
      writer_abs = abs_count;
    end
    capture_on = capture;
  endtask

  task automatic set_irq_enable(input int mask);
    axi_write(IRQ_ENABLE, mask);
    irq_mask = mask;
  endtask

  task automatic command(input int bits);
    axi_write(COMMAND, bits);
  endtask

  task automatic wait_status(input int mask, input int limit, input string what);
    logic [31:0] data;
    longint start;
    start = cyc;
    forever begin
      axi_read(STATUS, data);
      if ((data & mask) == mask) return;
      if (cyc - start > limit) begin
        fail({what, ": status bit never set"});
        return;
      end
      cycles(16);
    end
  endtask

  // rewind port

  // Result codes: 1 all words delivered, 2 ended with rwd_err, 3 a data mismatch or a protocol error.
  function automatic void rewind_abandon();
    rq_active = 0;
    rq_presenting = 0;
  endfunction

  function automatic bit word_held(input int word, output int first_abs, output bit writer);
    int writer_word;
    int written;
    int gap;
    writer_word = (writer_abs >> 2) % 2048;
    written = writer_abs & 3;
    gap = (writer_word - word + 2048) % 2048;
    first_abs = (writer_abs >> 2) - gap;
    writer = gap == 0;
    return gap >= 1 && 4 * gap + written <= fill_count;
  endfunction

  // In a sweep the first fault of each request is kept for the sweep to report, so that a rule broken in
  // every case does not use up the run's error budget.
  function automatic void rewind_fault(input string message);
    if (!rq_quiet) fail(message);
    else if (rq_fault == "") rq_fault = message;
  endfunction

  initial begin
    rwd_ready = 1'b0;
    stall_lfsr = 16'hACE1;
    forever begin
      @(drive_ev);
      stall_lfsr = {stall_lfsr[14:0], stall_lfsr[15] ^ stall_lfsr[13] ^ stall_lfsr[12] ^ stall_lfsr[10]};
      rwd_ready = rq_hold ? 1'b0 : (rq_stall ? stall_lfsr[0] : 1'b1);
    end
  end

  always @(sample_ev) begin
    logic [31:0] expected;
    int abs_word;
    if (core_rst_n !== 1'b1 || core_in_reset) begin
      previous_valid = 1'b0;
      previous_ready_fault = 0;
    end else begin
      if (rwd_valid === 1'b1 && (previous_valid !== 1'b1 || previous_ready === 1'b1)) beat_seen_cycle = cyc;
      ready_fault = rwd_req_ready === 1'b1 && (rwd_valid === 1'b1 || (rq_active && cyc >= rq_accept_edge));
      if (ready_fault && !previous_ready_fault) fail("rwd_req_ready high before the last beat of a request was taken");
      previous_ready_fault = ready_fault;
      // words due ahead of an abort's error beat
      if (cyc == abort_edge + 1) abort_words = rq_beats + ((rwd_valid === 1'b1 && rwd_err !== 1'b1) ? 1 : 0);
      if (previous_valid === 1'b1 && previous_ready !== 1'b1) begin
        if (rwd_valid !== 1'b1 || {rwd_last, rwd_err, rwd_data} !== previous_beat)
          fail("rewind beat changed or dropped before it was taken");
      end
      if (rwd_valid === 1'b1 && rwd_ready === 1'b1) begin
        if (!rq_active) begin
          fail("rewind beat without an active request");
          stray_beats++;
        end else if (rwd_err === 1'b1) begin
          if (rwd_last !== 1'b1 || rwd_data !== '0) fail("error beat without rwd_last or with data");
          if (rq_mode == RW_FULL)
            rewind_fault($sformatf("rewind ended with rwd_err after %0d of %0d words", rq_beats, rq_len + 1));
          if (rq_mode == RW_ERR_FIRST && rq_beats != 0) rewind_fault("rewind error came after data");
          rq_result = 2;
          rq_active = 0;
          rq_last_edge = cyc + 1;
          rq_done_count++;
        end else begin
          abs_word = rq_first_abs + rq_beats;
          if (rq_mode == RW_ERR_FIRST) rewind_fault("rewind delivered a word where an error was expected");
          if (4 * abs_word + 3 >= abs_count || abs_word < 0) begin
            rewind_fault($sformatf("rewind delivered word %0d before it was complete", abs_word % 2048));
            rq_result = 3;
          end else begin
            for (int byte_index = 0; byte_index < 4; byte_index++)
              expected[8 * byte_index +: 8] = smp_value[4 * abs_word + byte_index];
            if (!(smp_taken[4 * abs_word] && smp_taken[4 * abs_word + 3]))
              rewind_fault($sformatf("rewind delivered word %0d, which was not captured", abs_word % 2048));
            if (rwd_data !== expected) begin
              rewind_fault($sformatf("rewind word %0d reads 0x%08x, expected 0x%08x", abs_word % 2048, rwd_data,
                                     expected));
              rq_result = 3;
            end
            if (beat_seen_cycle <= smp_abs_time[4 * abs_word + 3] + 1)
              rewind_fault($sformatf("rewind word %0d presented at cycle %0d, its last sample was taken at %0d",
                                     abs_word % 2048, beat_seen_cycle, smp_abs_time[4 * abs_word + 3] + 1));
          end
          if ((rwd_last === 1'b1) != (rq_beats == rq_len))
            rewind_fault($sformatf("rwd_last %b on beat %0d of %0d", rwd_last, rq_beats, rq_len + 1));
          rq_beats++;
          if (rwd_last === 1'b1) begin
            if (rq_result == 0) rq_result = 1;
            rq_active = 0;
            rq_last_edge = cyc + 1;
            rq_done_count++;
          end
        end
      end
      previous_valid = rwd_valid;
      previous_ready = rwd_ready;
      previous_beat = {rwd_last, rwd_err, rwd_data};
    end
  end

  // Presents a request until it is taken. The mode follows from the held range unless forced.
  task automatic rewind_request(input int word, input int length, input int forced_mode);
    int first_abs;
    bit writer;
    bit held;
    longint start;
    wait (!rq_presenting);
    rq_presenting = 1;
    @(drive_ev);
    rwd_req_valid = 1'b1;
    rwd_req_addr = 11'(word);
    rwd_req_len = 11'(length);
    start = cyc;
    forever begin
      @(sample_ev);
      if (rwd_req_ready === 1'b1 && !core_in_reset) begin
        if (rq_active || rq_last_edge >= cyc + 1)
          fail("rewind request taken before the last beat of the previous one was taken");
        rq_id++;
        held = word_held(word, first_abs, writer);
        rq_first_abs = first_abs;
        rq_len = length;
        rq_beats = 0;
        rq_result = 0;
        rq_accept_edge = cyc + 1;
        rq_fault = "";
        if (forced_mode >= 0) rq_mode = rewind_mode_t'(forced_mode);
        // the writer's word is served only if every sample of it so far was captured
        else if (held || (writer && capture_on && (writer_abs & 3) <= fill_count)) rq_mode = RW_FULL;
        else rq_mode = RW_ERR_FIRST;
        rq_active = 1;
        break;
      end
      if (cyc - start > 20000) begin
        fail("rewind request never taken");
        break;
      end
    end
    @(drive_ev);
    rwd_req_valid = 1'b0;
    rq_presenting = 0;
  endtask

  task automatic rewind_wait(input int limit, input int expected_result, input string what);
    longint start;
    start = cyc;
    while (rq_active && cyc - start < limit) @(drive_ev);
    if (rq_active) fail({what, ": rewind stream did not end"});
    else if (expected_result != 0 && rq_result != expected_result)
      fail($sformatf("%s: rewind result %0d, expected %0d", what, rq_result, expected_result));
  endtask

  // expected locks

  function automatic int entry_window(input int index);
    return int'(lock_mem[index][39:32]);
  endfunction

  function automatic int entry_flags(input int index);
    return int'(lock_mem[index][42:40]);
  endfunction

  function automatic bit entry_matches(input int index, input int base, input strobe_t strobe);
    logic [63:0] entry;
    int score;
    entry = lock_mem[index];
    score = int'(entry[25:17]);
    if (score >= 256) score -= 512;
    return strobe.hyp == int'(entry[30:29]) && strobe.bin == int'(entry[28:26]) && strobe.score == score
           && strobe.phase == int'(entry[16:13]) && strobe.addr == (base + int'(entry[12:0])) % 8192;
  endfunction

  function automatic string entry_text(input int index, input int base);
    logic [63:0] entry;
    int score;
    entry = lock_mem[index];
    score = int'(entry[25:17]);
    if (score >= 256) score -= 512;
    return $sformatf("hyp %0d bin %0d score %0d addr %0d phase %0d", entry[30:29], entry[28:26], score,
                     (base + int'(entry[12:0])) % 8192, entry[16:13]);
  endfunction

  function automatic string strobe_text(input strobe_t strobe);
    return $sformatf("hyp %0d bin %0d score %0d addr %0d phase %0d (cycle %0d)", strobe.hyp, strobe.bin,
                     strobe.score, strobe.addr, strobe.phase, strobe.cycle);
  endfunction

  function automatic int distance(input int addr, input int anchor);
    return (addr - anchor + 8192) % 8192;
  endfunction

  // Splits strobes[from:to) into windows by address: a strobe more than 8 samples after the anchor opens the next.
  function automatic int split_windows(input int from, input int to, output int starts[$]);
    int anchor;
    starts.delete();
    for (int i = from; i < to; i++) begin
      if (starts.size() == 0 || (distance(strobes[i].addr, anchor) > 8 && distance(anchor, strobes[i].addr) > 3))
      begin
        starts.push_back(i);
        anchor = strobes[i].addr;
      end
    end
    starts.push_back(to);
    return starts.size() - 1;
  endfunction

  // Two strobes of one window lie a few samples apart, on either side of the first strobe, so the shorter
  // way round the history orders their addresses.
  function automatic bit beats(input strobe_t candidate, input strobe_t locked);
    if (candidate.score != locked.score) return candidate.score > locked.score;
    if (candidate.addr != locked.addr) return distance(candidate.addr, locked.addr) > 4096;
    return candidate.hyp < locked.hyp;
  endfunction

  // Compares observed strobes[from:to) with expected window `window` of segment `segment`.
  function automatic bit window_check(input int segment, input int base, input int window, input int from,
                                      input int to, input bit report, input string what);
    int first_entry;
    int count;
    int entries[$];
    bit exact;
    bit ok;
    int final_index;
    first_entry = seg_word(segment, 13);
    count = seg_word(segment, 14);
    exact = 0;
    final_index = -1;
    for (int i = first_entry; i < first_entry + count; i++) begin
      if (entry_window(i) == window) begin
        entries.push_back(i);
        if ((entry_flags(i) & F_EXACT) != 0) exact = 1;
        if ((entry_flags(i) & F_FINAL) != 0) final_index = i;
      end
    end
    ok = 1;
    if (entries.size() == 0 || final_index < 0) begin
      if (report) fail($sformatf("%s: no expected window %0d in segment %0d", what, window, segment));
      return 0;
    end
    if (exact) begin
      if (to - from != entries.size()) ok = 0;
      for (int i = 0; ok && i < entries.size(); i++)
        if (!entry_matches(entries[i], base, strobes[from + i])) ok = 0;
    end else begin
      bit first_ok;
      first_ok = 0;
      if (to <= from) ok = 0;
      for (int i = 0; ok && i < entries.size(); i++)
        if ((entry_flags(entries[i]) & F_FIRST) != 0 && entry_matches(entries[i], base, strobes[from]))
          first_ok = 1;
      if (!first_ok) ok = 0;
      if (ok && !entry_matches(final_index, base, strobes[to - 1])) ok = 0;
      for (int i = from + 1; ok && i < to; i++)
        if (!beats(strobes[i], strobes[i - 1])) ok = 0;
    end
    if (!ok && report) begin
      fail($sformatf("%s: window %0d does not match the model", what, window));
      for (int i = 0; i < entries.size(); i++)
        $display("  expected %s%s%s", entry_text(entries[i], base),
                 (entry_flags(entries[i]) & F_FIRST) != 0 ? " [first]" : "",
                 (entry_flags(entries[i]) & F_FINAL) != 0 ? " [final]" : "");
      for (int i = from; i < to; i++) $display("  seen     %s", strobe_text(strobes[i]));
    end
    return ok;
  endfunction

  // Checks that strobes[from:end) form windows first_window.. of the segment, one observed window each.
  task automatic check_windows(input int segment, input int base, input int first_window, input int count,
                               input int from, input string what);
    int starts[$];
    int seen;
    seen = split_windows(from, strobes.size(), starts);
    if (seen != count) begin
      fail($sformatf("%s: %0d lock windows seen, %0d expected", what, seen, count));
      for (int i = from; i < strobes.size(); i++) $display("  seen     %s", strobe_text(strobes[i]));
      for (int w = 0; w < count; w++) void'(window_check(segment, base, first_window + w, 0, 0, 0, what));
    end
    for (int w = 0; w < seen && w < count; w++)
      void'(window_check(segment, base, first_window + w, starts[w], starts[w + 1], 1, what));
  endtask

  task automatic check_final_registers(input string what);
    logic [31:0] position;
    logic [31:0] score;
    axi_read(LOCK_POS, position);
    axi_read(LOCK_SCORE, score);
    if (position[12:0] != 13'(last_strobe.addr) || position[19:16] != 4'(last_strobe.phase)
        || position[25:24] != 2'(last_strobe.hyp) || position[30:28] != 3'(last_strobe.bin)
        || signed9(score[8:0]) != last_strobe.score)
      fail($sformatf("%s: LOCK_POS 0x%08x LOCK_SCORE 0x%08x differ from the last strobe %s", what, position,
                     score, strobe_text(last_strobe)));
  endtask

  task automatic expect_no_strobe(input int from, input string what);
    if (strobes.size() != from) begin
      fail($sformatf("%s: unexpected lock strobe", what));
      for (int i = from; i < strobes.size(); i++) $display("  seen     %s", strobe_text(strobes[i]));
    end
  endtask

  // shared sequences

  task automatic send_async(input int first, input int count, input int spacing);
    sending = 1;
    fork
      begin
        send(first, count, spacing);
        sending = 0;
      end
    join_none
    @(drive_ev);
  endtask

  // After a window closes: the sticky LOCK bit and irq are set, W1C clears both, ARM re-arms.
  task automatic arm_sequence(input string what);
    logic [31:0] status;
    axi_read(STATUS, status);
    if ((status & (ST_LOCK | ST_ARMED)) != ST_LOCK)
      fail($sformatf("%s: STATUS 0x%08x before ARM, expected LOCK set and ARMED clear", what, status));
    check(irq === 1'b1 || (irq_mask & ST_LOCK) == 0, {what, ": irq not set by the lock"});
    axi_write(STATUS, ST_LOCK);
    axi_read(STATUS, status);
    check((status & ST_LOCK) == 0, {what, ": LOCK not cleared by W1C"});
    check(irq === ((status & irq_mask & 'h1F) != 0), {what, ": irq does not follow STATUS after W1C"});
    command(ARM);
    axi_read(STATUS, status);
    check((status & ST_ARMED) != 0, {what, ": ARM did not arm"});
  endtask

  task automatic send_with_arms(input int first, input int count, input int spacing, input string what);
    send_async(first, count, spacing);
    while (sending || arms_done < arm_flags) begin
      if (arms_done < arm_flags) begin
        arms_done++;
        arm_sequence(what);
      end else begin
        @(drive_ev);
      end
    end
  endtask

  task automatic clear_status();
    axi_write(STATUS, 'h1F);
  endtask

  task automatic wait_sending();
    while (sending) @(drive_ev);
  endtask

  // Pads with uncaptured samples so that the next segment starts on a word boundary.
  task automatic align_word();
    set_ctrl(0, 0);
    if (abs_count % 4 != 0) send_value(8'h00, 4 - abs_count % 4, 2);
  endtask

  // reg_clk rises at the core edges of odd cycle numbers
  function automatic string parity_text(input longint cycle);
    return cycle % 2 == 0 ? "reg_clk edge at the end of its cycle" : "reg_clk edge at its start";
  endfunction

  // edge offsets as in E+4 or A-1
  function automatic string edge_offset(input int offset);
    return offset < 0 ? $sformatf("-%0d", -offset) : $sformatf("+%0d", offset);
  endfunction

  // A rule swept over many cases reports its first three faults and then their count, so that one broken rule
  // leaves room in the error budget for the checks after it.
  function automatic void sweep_fail(input string message);
    sweep_faults++;
    if (sweep_faults <= 3) fail(message);
  endfunction

  function automatic void sweep_end(input string what, input int cases);
    if (sweep_faults > 3) fail($sformatf("%s: %0d faults over %0d cases", what, sweep_faults, cases));
    sweep_faults = 0;
  endfunction

  // The shortest sync word with every step and slice at its reset value, so that all four hypotheses give
  // the same result at every sample. Call with the search off.
  task automatic configure_flat(input int threshold, input int word);
    axi_write(THRESHOLD, threshold);
    axi_write(SYNC_WORD, word);
    axi_write(SYNC_LEN, 15);
    for (int hyp = 0; hyp < 4; hyp++) begin
      axi_write(HYP_STEP0 + 8'(4 * hyp), 'h8000);
      axi_write(HYP_SLICE0 + 8'(4 * hyp), 'h10);
    end
  endtask

  // Noise within +-4, which keeps every score of the flat configuration at 64 or below
  function automatic logic [7:0] noise_sample();
    noise_lfsr = {noise_lfsr[14:0], noise_lfsr[15] ^ noise_lfsr[13] ^ noise_lfsr[12] ^ noise_lfsr[10]};
    return 8'(int'(noise_lfsr[7:0]) % 9 - 4);
  endfunction

  task automatic send_noise(input int count, input int spacing);
    for (int i = 0; i < count; i++) begin
      @(drive_ev);
      present(noise_sample());
      for (int j = 1; j < spacing; j++) begin
        @(drive_ev);
        smp_valid = 1'b0;
      end
    end
    @(drive_ev);
    smp_valid = 1'b0;
  endtask

  // A 16-bit sync word, eight samples of +-60 a symbol, first bit first. At the nominal step the full word
  // scores 112 first at the point tagged 121 samples after its first sample, because a point of phase 0
  // takes its value from the sample before the one it is tagged with.
  task automatic send_word(input logic [15:0] word, input int spacing);
    for (int bit_index = 15; bit_index >= 0; bit_index--) begin
      for (int i = 0; i < 8; i++) begin
        @(drive_ev);
        present(word[bit_index] ? 8'd60 : 8'hC4);
        for (int j = 1; j < spacing; j++) begin
          @(drive_ev);
          smp_valid = 1'b0;
        end
      end
    end
    @(drive_ev);
    smp_valid = 1'b0;
  endtask

  // One sample of steady_value in every cycle until input_stop is set. The value is not an argument, because
  // an argument read inside join_none keeps the bench out of Verilator's inlining, and its main process then
  // takes minutes to compile.
  task automatic send_until_stopped();
    input_stop = 0;
    sending = 1;
    fork
      begin
        while (!input_stop) begin
          @(drive_ev);
          present(steady_value);
        end
        @(drive_ev);
        smp_valid = 1'b0;
        sending = 0;
      end
    join_none
    @(drive_ev);
  endtask

  // Writes presented back to back, each as soon as the slave takes it, so that they take effect four core
  // cycles apart. effect[k] returns the edge at which write k takes effect. With stop_input the sample
  // sender stops at the first response.
  task automatic axi_write_chain(input logic [7:0] addrs [4], input logic [31:0] values [4], input int count,
                                 input bit stop_input, output longint effect [4]);
    int taken;
    int answered;
    bit aw_done;
    bit w_done;
    int step;
    taken = 0;
    answered = 0;
    aw_done = 0;
    w_done = 0;
    step = 0;
    while (answered < count && step <= axi_timeout) begin
      reg_drive_point();
      s_axi_awvalid = taken < count && !aw_done;
      s_axi_wvalid = taken < count && !w_done;
      if (taken < count) begin
        s_axi_awaddr = addrs[taken];
        s_axi_wdata = values[taken];
      end
      s_axi_wstrb = 4'hF;
      s_axi_bready = 1'b1;
      reg_sample_point();
      if (s_axi_bvalid === 1'b1) begin
        effect[answered] = cyc - 1;
        answered++;
        last_b_edge = cyc + 1;
        if (stop_input) input_stop = 1;
      end
      if (s_axi_awvalid && s_axi_awready === 1'b1) aw_done = 1;
      if (s_axi_wvalid && s_axi_wready === 1'b1) w_done = 1;
      if (aw_done && w_done) begin
        taken++;
        aw_done = 0;
        w_done = 0;
      end
      step++;
    end
    reg_drive_point();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    check(answered == count, $sformatf("write chain: %0d responses for %0d writes", answered, count));
    for (int k = 1; k < answered; k++)
      check(effect[k] == effect[k - 1] + 4,
            $sformatf("write chain: write %0d took effect %0d core cycles after the one before it", k,
                      effect[k] - effect[k - 1]));
  endtask

  // sustained workload: full replay with every step at 31,457

  task automatic test_workload();
    longint b_edge;
    longint done;
    load_case("workload");
    reset_all();
    configure(0);
    set_irq_enable(ST_REPLAY_DONE);
    set_ctrl(1, 0);
    send(seg_start(0), seg_count(0), 1);
    cycles(8);
    expect_reg(FILL, 'h3FFF, 8192, "workload capture");
    expect_reg(WRITE_ADDR, 'h1FFF, write_addr(), "workload capture");
    expect_no_strobe(0, "capture with the search off");
    set_ctrl(1, 1);
    expect_reg(FILL, 'h3FFF, 8192, "search enable keeps the history");
    command(REPLAY);
    b_edge = last_b_edge;
    wait_irq_rise(b_edge - 1, 20000, done);
    if (done > 0) $display("FIGURE replay_cycles %0d", done - b_edge);
    expect_reg(STATUS, ST_REPLAY_DONE | ST_REPLAY_BUSY | ST_REPLAY_OVERRUN, ST_REPLAY_DONE, "replay done");
    cycles(60);
    check_windows(0, 0, 0, 1, 0, "workload replay");
    check_final_registers("workload");
    expect_reg(OVERFLOWS, '1, 0, "paced replay never overflows");
    expect_reg(STATUS, ST_OVERFLOW, 0, "paced replay never overflows");
  endtask

  // live search over every hypothesis and bin at 4 Msps, with a rewind from each lock

  task automatic test_live();
    int handled;
    int anchor;
    int windows;
    int offsets;
    int writer_waits;
    int parities;
    int first_abs;
    bit writer;
    int word;
    load_case("live");
    reset_all();
    configure(0);
    set_irq_enable(ST_LOCK);
    set_ctrl(1, 1);
    measure_latency = 1;
    rq_stall = 1;
    handled = 0;
    windows = 0;
    offsets = 0;
    writer_waits = 0;
    parities = 0;
    send_async(seg_start(0), seg_count(0), 0);
    while (sending || arms_done < arm_flags || handled < strobes.size()) begin
      if (handled < strobes.size()) begin
        if (windows == 0 || distance(strobes[handled].addr, anchor) > 8) begin
          anchor = strobes[handled].addr;
          windows++;
          parities |= 1 << (strobes[handled].cycle % 2);
          offsets |= 1 << (anchor % 4);
          word = anchor >> 2;
          void'(word_held(word, first_abs, writer));
          if (writer) writer_waits++;
          if (rq_active) fail("previous rewind still streaming at the next lock");
          fork
            rewind_request(word, 3, RW_FULL);
          join_none
        end
        handled++;
      end else if (arms_done < arm_flags) begin
        arms_done++;
        arm_sequence("live");
      end else begin
        @(drive_ev);
      end
    end
    cycles(300);
    measure_latency = 0;
    check_windows(0, 0, 0, seg_param(0, 0), 0, "live");
    check(rq_done_count == windows, $sformatf("%0d rewinds completed for %0d locks", rq_done_count, windows));
    check(offsets == 'hF, $sformatf("rewinds from lock offsets 0x%0x, all four needed", offsets));
    check(writer_waits >= 3, $sformatf("only %0d rewinds started at the writer's word", writer_waits));
    check(parities == 3, "locks did not fall on both core edge parities");
    check(latency_count > 0, "no latency measured");
    $display("FIGURE lock_latency_cycles %0d", worst_latency);
    test_taps();
  endtask

  // Every hypothesis and bin again at two cycles a sample, with the sync word, with its complement at
  // another gain and the bins in reverse order, and with the shortest sync word. Each tap of each bin is
  // then seen with both signs.
  task automatic test_taps();
    int base;
    int from;
    string what;
    load_case("taps");
    set_ctrl(0, 0);
    measure_latency = 1;
    for (int segment = 0; segment < 3; segment++) begin
      what = $sformatf("taps, sync word 0x%08x of length %0d", seg_word(segment, 1), seg_param(segment, 1));
      configure(segment);
      set_ctrl(0, 1);
      base = write_addr();
      from = strobes.size();
      send_with_arms(seg_start(segment), seg_count(segment), 2, what);
      cycles(60);
      check_windows(segment, base, 0, seg_param(segment, 0), from, what);
      set_ctrl(0, 0);
    end
    measure_latency = 0;
  endtask

  // replays

  task automatic test_replay();
    int history;
    int tail;
    int base;
    int from;
    int starts[$];
    longint b_edge;
    longint done;
    longint span;
    longint tail_start;
    int before_end;
    int after_end;
    int shift;
    int seg_abs;
    bit matched;
    int burst;
    longint spans[$];
    load_case("replay");
    reset_all();
    axi_timeout = 200;

    // sniff with the search off, wake up, replay
    configure(0);
    set_ctrl(1, 0);
    history = seg_param(0, 0);
    tail = seg_param(0, 1);
    base = write_addr();
    send(seg_start(0), history, 1);
    cycles(8);
    expect_no_strobe(0, "sniff with the search off");
    expect_reg(FILL, 'h3FFF, history, "sniff fill");
    set_ctrl(1, 1);
    expect_reg(FILL, 'h3FFF, history, "search enable keeps the history");
    from = strobes.size();
    command(REPLAY);
    send_async(seg_start(0) + history, tail, 0);
    b_edge = cyc;
    while (strobes.size() == from && cyc - b_edge < 4000) @(drive_ev);
    cycles(40);
    expect_reg(STATUS, ST_ARMED | ST_LOCK, ST_LOCK, "window of the word before wake-up");
    command(ARM);
    wait_sending();
    cycles(100);
    check_windows(0, base, 0, 2, from, "sniff, wake-up and hand-over");
    expect_reg(STATUS, ST_REPLAY_DONE | ST_REPLAY_BUSY | ST_REPLAY_OVERRUN, ST_REPLAY_DONE, "wake-up replay");

    // replay at fill 2,000 over a full stale history
    set_ctrl(0, 0);
    configure(1);
    clear_status();
    set_ctrl(1, 0);
    base = write_addr();
    send(seg_start(1), seg_param(1, 0), 1);
    set_ctrl(0, 0);
    set_ctrl(1, 0);
    expect_reg(FILL, 'h3FFF, 0, "capture enable clears the fill");
    send(seg_start(1) + seg_param(1, 0), seg_param(1, 1), 1);
    cycles(8);
    expect_reg(FILL, 'h3FFF, seg_param(1, 1), "fill 2,000");
    set_ctrl(1, 1);
    from = strobes.size();
    command(REPLAY);
    wait_status(ST_REPLAY_DONE, 6000, "replay at fill 2,000");
    cycles(60);
    check_windows(1, base, 0, 1, from, "replay at fill 2,000");

    // hand-over: calibrate the replay length, then place live samples around its end
    set_ctrl(0, 0);
    configure(2);
    clear_status();
    set_irq_enable(ST_REPLAY_DONE);
    history = seg_param(2, 0);
    tail = seg_param(2, 1);
    set_ctrl(1, 0);
    send(seg_start(2), history, 1);
    set_ctrl(1, 1);
    from = strobes.size();
    command(REPLAY);
    b_edge = last_b_edge;
    wait_irq_rise(b_edge - 1, 4000, done);
    span = done - b_edge;
    cycles(30);
    expect_no_strobe(from, "hand-over history alone");
    $display("hand-over: replay of %0d samples signals done %0d cycles after the command", history, span);
    before_end = 0;
    after_end = 0;
    for (int offset = -12; offset <= 2; offset++) begin
      clear_status();
      set_ctrl(0, 0);
      set_ctrl(1, 0);
      base = write_addr();
      send(seg_start(2), history, 1);
      set_ctrl(1, 1);
      from = strobes.size();
      command(REPLAY);
      b_edge = last_b_edge;
      while (cyc < b_edge + span + offset - 1) @(drive_ev);
      tail_start = cyc + 1;
      measure_latency = 1;
      send(seg_start(2) + history, tail, 2);
      if (irq_rise_cycle > b_edge && irq_rise_cycle < tail_start) after_end++;
      else before_end++;
      cycles(60);
      measure_latency = 0;
      check_windows(2, base, 0, 1, from, $sformatf("hand-over, live input from %0d cycles after the replay's end",
                                                  offset));
    end
    $display("hand-over: worst lock latency %0d cycles", worst_latency);
    check(before_end > 0 && after_end > 0, "hand-over sweep does not straddle the end of the replay");

    // full history: a live sample completes the writer's word as the replay starts in that slot
    set_ctrl(0, 0);
    configure(3);
    clear_status();
    align_word();
    set_ctrl(1, 0);
    base = write_addr();
    seg_abs = abs_count;
    send(seg_start(3), seg_param(3, 0), 1);
    cycles(8);
    expect_reg(FILL, 'h3FFF, 8192, "full history");
    set_ctrl(1, 1);
    for (int round = 0; round < 2; round++) begin
      if (round > 0) begin
        send_value(8'h9C, 3, 3);
        cycles(20);
        command(ARM);
      end
      check(abs_count % 4 == 3, "full history: writer's word not at three samples");
      shift = abs_count - 8192 - (seg_abs + seg_param(3, 1));
      from = strobes.size();
      clear_status();
      command(REPLAY);
      b_edge = last_b_edge;
      while (cyc < b_edge + 2 * round) @(drive_ev);
      send_value(8'h9C, 1, 1);
      wait_status(ST_REPLAY_DONE, 12000, "full history replay");
      cycles(60);
      if (split_windows(from, strobes.size(), starts) != 1) begin
        fail($sformatf("full history round %0d: %0d windows seen, 1 expected", round, starts.size() - 1));
        for (int i = from; i < strobes.size(); i++) $display("  seen     %s", strobe_text(strobes[i]));
      end else begin
        matched = window_check(3, base, shift, starts[0], starts[1], 0, "");
        if (!matched) matched = window_check(3, base, shift + 1, starts[0], starts[1], 0, "");
        if (!matched) begin
          void'(window_check(3, base, shift, starts[0], starts[1], 1, "full history replay"));
          void'(window_check(3, base, shift + 1, starts[0], starts[1], 1, "full history replay, one later"));
        end
      end
      expect_reg(STATUS, ST_REPLAY_OVERRUN, 0, "full history replay");
    end

    // clearing the search cancels a running replay and disarms
    clear_status();
    command(ARM);
    from = strobes.size();
    command(REPLAY);
    cycles(40);
    expect_reg(STATUS, ST_REPLAY_BUSY | ST_ARMED, ST_REPLAY_BUSY | ST_ARMED, "replay running");
    set_ctrl(1, 0);
    cycles(20);
    expect_reg(STATUS, ST_REPLAY_BUSY | ST_ARMED | ST_REPLAY_DONE, 0, "search cleared during a replay");
    cycles(9000);
    expect_reg(STATUS, ST_REPLAY_BUSY | ST_REPLAY_DONE, 0, "cancelled replay");
    expect_no_strobe(from, "cancelled replay");

    // enabling capture again discards the history and ends a running replay as an overrun
    set_ctrl(1, 1);
    clear_status();
    command(REPLAY);
    cycles(40);
    expect_reg(STATUS, ST_REPLAY_BUSY, ST_REPLAY_BUSY, "replay running");
    set_ctrl(0, 1);
    set_ctrl(1, 1);
    cycles(20);
    expect_reg(STATUS, ST_REPLAY_BUSY | ST_REPLAY_OVERRUN | ST_REPLAY_DONE, ST_REPLAY_OVERRUN,
               "capture enabled again during a replay");
    expect_reg(FILL, 'h3FFF, 0, "capture enabled again during a replay");

    // replay started during live input at one sample per clock, oldest sample at each place in two words
    // and used as the first tap of the lock
    set_ctrl(0, 0);
    configure(4);
    for (int place = 0; place < 8; place++) begin
      for (int delay = 0; delay < 4; delay++) begin
        set_ctrl(0, 0);
        if (abs_count % 8 != place) send_value(8'h00, (place - abs_count % 8 + 8) % 8, 2);
        set_ctrl(1, 0);
        base = write_addr();
        send(seg_start(4), seg_param(4, 0), 1);
        set_ctrl(1, 1);
        clear_status();
        from = strobes.size();
        fork
          send(seg_start(4) + seg_param(4, 0), seg_param(4, 1), 1);
          begin
            cycles(8 + delay);
            command(REPLAY);
          end
        join
        wait_status(ST_REPLAY_DONE, 2000, "replay start");
        cycles(40);
        check_windows(4, base, 0, 1, from, $sformatf("replay from place %0d, REPLAY written %0d cycles into live input",
                                                    place, 8 + delay));
      end
    end

    // pacing at the start of a replay
    // The credit starts at 0 and first reaches a whole sample at twice the step, so the first
    // (2 step - 32,768) / (32,768 - step) + 1 samples leave one per cycle, and a replay of that many ends exactly two
    // cycles after one of two fewer. irq moves on reg_clk edges only, so two steps with bursts of either parity are run.
    set_irq_enable(ST_REPLAY_DONE);
    for (int step = STEP_MIN; step <= STEP_MIN + 1; step++) begin
      set_ctrl(0, 0);
      for (int hyp = 0; hyp < 4; hyp++) axi_write(HYP_STEP0 + 8'(4 * hyp), step);
      burst = (2 * step - 32768) / (32768 - step) + 1;
      spans.delete();
      for (int length = burst - 2; length <= burst; length += 2) begin
        align_word();
        set_ctrl(1, 0);
        send_value(8'h80, length, 1);
        set_ctrl(1, 1);
        clear_status();
        command(REPLAY);
        b_edge = last_b_edge;
        wait_irq_rise(b_edge - 1, 2000, done);
        spans.push_back(done - b_edge);
      end
      if (spans[1] - spans[0] != 2)
        fail($sformatf("step %0d: replays of %0d and %0d samples signal done %0d and %0d cycles after the command",
                       step, burst - 2, burst, spans[0], spans[1]));
    end

    // hand-over at live rates just under the step's
    // Every step at 31,457 with live samples in 15 of every 16 cycles, once in 23 of every 24 (just under
    // 31,457 / 32,768), then the mixed steps of segment 6 with one live sample every third cycle. The live noise
    // runs from the REPLAY write until irq rises on REPLAY_DONE, and the word follows at the same rate, so the
    // islands work through their hand-over buffers while the word arrives. Neither may overflow a queue, and the
    // word must lock.
    for (int round = 0; round < 19; round++) begin
      int segment;
      int held;
      int fast;
      int period;
      int noise_length;
      int noise_index;
      int word_index;
      int word_base;
      int slot;
      int place;
      int latency;
      logic [31:0] counts_before;
      logic [31:0] counts_after;
      strobe_t final_strobe;
      segment = round < 7 ? 5 : 6;
      held = segment == 6 ? 478 + 2 * (round - 7) : round < 6 ? seg_param(5, 0) - 104 * round : 120;
      fast = segment == 5 ? 30 + 3 * round : 36 + round % 9;
      period = segment == 6 ? 3 : round < 6 ? 16 : 24;
      noise_length = seg_param(segment, 1);
      set_ctrl(0, 0);
      configure(segment);
      clear_status();
      set_irq_enable(ST_REPLAY_DONE);
      set_ctrl(1, 0);
      send(seg_start(segment), held - fast, 2);
      send(seg_start(segment) + held - fast, fast, 1);
      set_ctrl(1, 1);
      axi_read(OVERFLOWS, counts_before);
      from = strobes.size();
      command(REPLAY);
      b_edge = cyc;
      noise_index = 0;
      word_index = -1;
      word_base = 0;
      slot = round;
      while (word_index < seg_param(segment, 2) && cyc - b_edge < 100000) begin
        @(drive_ev);
        slot++;
        if (period == 3 ? slot % 3 != 0 : slot % period == 0) begin
          smp_valid = 1'b0;
        end else begin
          if (word_index < 0 && irq === 1'b1) begin
            word_index = 0;
            word_base = write_addr();
          end
          if (word_index < 0) begin
            present(smp_mem[seg_start(segment) + seg_param(segment, 0) + noise_index % noise_length][7:0]);
            noise_index++;
          end else begin
            present(smp_mem[seg_start(segment) + seg_param(segment, 0) + noise_length + word_index][7:0]);
            word_index++;
          end
        end
      end
      @(drive_ev);
      smp_valid = 1'b0;
      check(word_index >= 0, $sformatf("hand-over round %0d: REPLAY_DONE not seen", round));
      cycles(60);
      axi_read(OVERFLOWS, counts_after);
      check(counts_after == counts_before,
            $sformatf("hand-over round %0d (%0d held, %0d live samples before the word): OVERFLOWS 0x%08x, was 0x%08x",
                      round, held, noise_index, counts_after, counts_before));
      expect_reg(STATUS, ST_OVERFLOW | ST_LOCK | ST_REPLAY_OVERRUN, ST_LOCK,
                 $sformatf("hand-over round %0d", round));
      if (split_windows(from, strobes.size(), starts) != 1) begin
        fail($sformatf("hand-over round %0d: %0d lock windows seen, 1 expected", round, starts.size() - 1));
        for (int i = from; i < strobes.size(); i++) $display("  seen     %s", strobe_text(strobes[i]));
      end else begin
        final_strobe = strobes[strobes.size() - 1];
        place = distance(final_strobe.addr, word_base);
        if (((seg_param(segment, 5) >> final_strobe.hyp) & 1) == 0 || final_strobe.bin != seg_param(segment, 6)
            || place < seg_param(segment, 3) || place > seg_param(segment, 4)
            || final_strobe.score < seg_threshold(segment))
          fail($sformatf("hand-over round %0d: final lock %s %0d samples into the word, expected bin %0d, %0d to %0d",
                         round, strobe_text(final_strobe), place, seg_param(segment, 6), seg_param(segment, 3),
                         seg_param(segment, 4)));
      end
      latency = 0;
      for (int i = from; i < strobes.size(); i++)
        if (strobes[i].cycle - smp_time[strobes[i].addr] > latency)
          latency = int'(strobes[i].cycle - smp_time[strobes[i].addr]);
      $display("hand-over round %0d: %0d held, %0d live samples before the word, lock latency up to %0d cycles", round,
               held, noise_index, latency);
    end
  endtask

  // rewind port

  task automatic test_rewind();
    int next;
    int writer_word;
    int first_id;
    load_case("rewind");
    reset_all();
    set_irq_enable(ST_REWIND_ERR);
    set_ctrl(1, 0);
    send(0, 3000, 1);
    next = 3000;
    cycles(8);

    // held words
    writer_word = write_addr() >> 2;
    rewind_request((writer_word - 100) % 2048, 9, -1);
    check(rq_mode == RW_FULL, "held words classed as not held");
    rewind_wait(2000, 1, "held words");

    // two requests back to back, the second presented mid-stream, with stalls
    rq_stall = 1;
    rewind_request((writer_word - 600) % 2048, 40, -1);
    while (rq_beats < 5 && rq_active) @(drive_ev);
    check(rq_active, "first stream ended early");
    first_id = rq_id;
    fork
      rewind_request((writer_word - 300) % 2048, 5, -1);
    join_none
    while (rq_id == first_id && cyc < 400000) @(drive_ev);
    rewind_wait(2000, 1, "second request");
    rq_stall = 0;

    // first word ahead of the writer, and one word older than the fill
    rewind_request((writer_word + 5) % 2048, 3, -1);
    check(rq_mode == RW_ERR_FIRST, "word ahead of the writer classed as held");
    rewind_wait(200, 2, "word ahead of the writer");
    expect_reg(STATUS, ST_REWIND_ERR, ST_REWIND_ERR, "rewind error status");
    check(irq === 1'b1, "irq not set by the rewind error");
    axi_write(STATUS, ST_REWIND_ERR);
    expect_reg(STATUS, ST_REWIND_ERR, 0, "rewind error W1C");
    check(irq === 1'b0, "irq still set after W1C");
    rewind_request(((abs_count - fill_count) / 4 - 1 + 2048) % 2048, 1, -1);
    check(rq_mode == RW_ERR_FIRST, "word older than the fill classed as held");
    rewind_wait(200, 2, "word older than the fill");
    clear_status();

    // the writer's word: waits until each word is complete
    writer_word = write_addr() >> 2;
    rewind_request(writer_word, 2, -1);
    check(rq_mode == RW_FULL, "writer's word not accepted");
    send(next, 16, 5);
    next += 16;
    rewind_wait(500, 1, "writer's word");

    // abort while waiting at the writer after the samples stop
    writer_word = write_addr() >> 2;
    rewind_request(writer_word, 4, RW_ERR_LATER);
    send(next, 4 - abs_count % 4 + 2, 3);
    next += 6;
    cycles(80);
    check(rq_active, "stream did not wait at the writer");
    expect_reg(STATUS, ST_REWIND_BUSY, ST_REWIND_BUSY, "rewind waiting");
    command(REWIND_ABORT);
    rewind_wait(200, 2, "abort at the writer");
    check(rq_beats == 1, $sformatf("abort after %0d words, 1 expected", rq_beats));
    expect_reg(STATUS, ST_REWIND_ERR | ST_REWIND_BUSY, ST_REWIND_ERR, "abort status");
    clear_status();

    // capture off: held words still stream, the writer's word ends at once
    set_ctrl(0, 0);
    writer_word = write_addr() >> 2;
    rewind_request((writer_word - 10) % 2048, 3, -1);
    rewind_wait(300, 1, "held words with capture off");
    rewind_request(writer_word, 1, -1);
    check(rq_mode == RW_ERR_FIRST, "writer's word with capture off");
    rewind_wait(300, 2, "writer's word with capture off");
    clear_status();

    // a stream that catches up with the writer, with stalls
    set_ctrl(1, 0);
    send(next, 400, 1);
    next += 400;
    writer_word = write_addr() >> 2;
    rq_stall = 1;
    rewind_request((writer_word - 3) % 2048, 8, -1);
    send(next, 40, 4);
    next += 40;
    rewind_wait(800, 1, "catch-up with the writer");
    rq_stall = 0;

    // enabling capture again ends an active request
    writer_word = write_addr() >> 2;
    rq_hold = 1;
    rewind_request((writer_word - 20) % 2048, 10, RW_ERR_LATER);
    cycles(20);
    set_ctrl(0, 0);
    set_ctrl(1, 0);
    rq_hold = 0;
    rewind_wait(300, 2, "capture enabled again during a request");
    clear_status();

    // the writer overwrites a held-back request
    send(next, 8300, 1);
    next += 8300;
    cycles(8);
    writer_word = write_addr() >> 2;
    rq_hold = 1;
    rewind_request((writer_word + 1) % 2048, 63, RW_ERR_LATER);
    send(next, 300, 1);
    next += 300;
    rq_hold = 0;
    rewind_wait(2000, 2, "overwritten request");
    expect_reg(STATUS, ST_REWIND_ERR, ST_REWIND_ERR, "overwrite status");
    clear_status();

    // aborts against the end of a stream, and requests checked across a capture restart
    rewind_abort_sweep();
    rewind_restart_sweep(next);
    rewind_partial_word_sweep(next);
    rewind_lap_sweep(next);
  endtask

  // An abort acts in the cycle that starts at last_b_edge. The request is taken request_delay + 2 cycles after
  // the aligned drive point and the abort acts abort_delay + 8 cycles after it, with abort_delay even.
  task automatic rewind_abort_sweep();
    int word;
    int length;
    int hold;
    int request_delay;
    int abort_delay;
    int stray_before;
    int early_ends;
    int full_ends;
    string what;
    word = ((write_addr() >> 2) - 40) % 2048;
    early_ends = 0;
    full_ends = 0;
    for (int round = 0; round < 4; round++) begin
      length = round % 2 == 0 ? 1 : 3;
      hold = round < 2 ? 0 : 10;
      for (int offset = 0; offset <= hold + 12; offset++) begin
        what = $sformatf("abort %0d cycles into a request of %0d words", offset, length + 1);
        if (hold > 0) what = {what, " held back"};
        if (offset < 6) begin
          request_delay = 6 - offset;
          abort_delay = 0;
        end else begin
          request_delay = offset % 2;
          abort_delay = offset - 6 + offset % 2;
        end
        stray_before = stray_beats;
        abort_edge = -10;
        rq_hold = hold > 0;

        // request, abort and release of rwd_ready
        reg_drive_point();
        fork
          begin
            cycles(request_delay);
            rewind_request(word, length, RW_ANY);
            cycles(hold);
            rq_hold = 0;
          end
          begin
            cycles(abort_delay);
            command(REWIND_ABORT);
            abort_edge = last_b_edge;
          end
        join
        rewind_wait(400, 0, what);
        cycles(12);

        // one final beat, and an error beat right behind the beat on the port
        check(abort_edge - rq_accept_edge == offset,
              $sformatf("%s: abort acted %0d cycles after the request was taken", what, abort_edge - rq_accept_edge));
        check(stray_beats == stray_before, {what, ": a beat followed the last beat"});
        if (rq_result == 2) begin
          early_ends++;
          check(rq_beats == abort_words,
                $sformatf("%s: %0d words ahead of the error beat, %0d expected", what, rq_beats, abort_words));
        end else begin
          full_ends++;
          check(offset > 0, {what, ": abort ignored while the request was checked"});
        end
        expect_reg(STATUS, ST_REWIND_ERR, rq_result == 2 ? ST_REWIND_ERR : 0, what);
        axi_write(STATUS, ST_REWIND_ERR);
      end
    end
    check(early_ends > 0 && full_ends > 0,
          $sformatf("abort sweep ended %0d requests early and %0d in full", early_ends, full_ends));
  endtask

  // The CTRL write starts at the drive point after the aligned one, so it takes effect at edge E, six cycles
  // after that point. The sample presented five cycles after it is the first one captured.
  task automatic rewind_restart_sweep(inout int next);
    int old_word;
    longint restart_edge;
    string what;
    for (int phase = 0; phase < 4; phase++) begin
      for (int arrival = 0; arrival < 8; arrival++) begin
        what = $sformatf("old words requested at E+%0d with sample %0d of a word at E", arrival, phase);

        // history of old words, then capture off
        send(next, 120, 1);
        next += 120;
        set_ctrl(0, 0);
        old_word = ((write_addr() >> 2) - 12) % 2048;
        send_value(8'h00, (phase - abs_count % 4 + 4) % 4, 1);

        // restart with samples at every edge around it
        reg_drive_point();
        restart_edge = cyc + 6;
        fork
          axi_write(CTRL, CAPTURE_EN);
          for (int i = 0; i < 20; i++) begin
            @(drive_ev);
            if (cyc == restart_edge - 1) begin
              capture_on = 1;
              fill_count = 0;
              writer_abs = abs_count;
            end
            present(smp_mem[next][7:0]);
            next++;
          end
          begin
            cycles(4 + arrival);
            rewind_request(old_word, 3, RW_ERR_FIRST);
          end
        join
        @(drive_ev);
        smp_valid = 1'b0;
        check(last_b_edge - 2 == restart_edge && rq_accept_edge == restart_edge + arrival,
              $sformatf("%s: CTRL at edge %0d, request at %0d, planned %0d and %0d", what, last_b_edge - 2,
                        rq_accept_edge, restart_edge, restart_edge + arrival));
        rewind_wait(300, 0, what);
        check(rq_result == 2 && rq_beats == 0, $sformatf("%s: %0d words delivered", what, rq_beats));
      end
    end
    clear_status();
  endtask

  // case samples from position next on, one per clock, wrapping at the end of the case
  task automatic send_rewind_samples(inout int next, input int count);
    for (int i = 0; i < count; i++) begin
      @(drive_ev);
      present(smp_mem[next % seg_count(0)][7:0]);
      next++;
    end
    @(drive_ev);
    smp_valid = 1'b0;
  endtask

  // Capture is enabled with the writer at sample p of word w, after a CTRL write or a register reset has
  // disabled it. The samples that complete w follow at several spacings from E or a few cycles later, and
  // requests for w are taken from E-1 to five cycles after its last sample. Word w is never held, since its
  // first p samples came before capture was enabled, so each request ends with the error beat and delivers
  // no word.
  task automatic rewind_partial_word_sweep(inout int next);
    int spacings [8];
    int starts [8];
    int word;
    int spacing;
    int start;
    int last;
    int request_edges [5];
    int trials;
    longint restart_edge;
    string clearing;
    string what;
    // kinds 0 to 5 clear capture by a CTRL write, 6 and 7 by a register reset
    spacings = '{1, 2, 4, 7, 1, 3, 1, 2};
    starts = '{0, 0, 0, 0, 3, 3, 0, 2};
    rq_quiet = 1;
    trials = 0;
    set_ctrl(1, 0);
    for (int position = 1; position < 4; position++) begin
      for (int kind = 0; kind < 8; kind++) begin
        spacing = spacings[kind];
        start = starts[kind];
        for (int request = 0; request < 5; request++) begin
          // request edges relative to E: E-1, E+1, and the last sample's edge plus 0, 2 and 5
          last = start + (3 - position) * spacing;
          request_edges = '{-1, 1, last, last + 2, last + 5};
          clearing = "CTRL write";
          if (kind >= 6) clearing = "register reset";
          what = $sformatf("word with %0d samples before capture, %s, the rest from E+%0d, %0d cycles apart, %s E%s",
                           position, clearing, start, spacing, "request at", edge_offset(request_edges[request]));

          // captured words, then capture off with the writer at sample p
          send_rewind_samples(next, 40);
          if (kind < 6) begin
            set_ctrl(0, 0);
          end else begin
            reg_reset_begin();
            cycles(6);
            reg_reset_end();
            set_irq_enable(ST_REWIND_ERR);
          end
          send_value(8'h00, (position - abs_count % 4 + 4) % 4, 1);
          word = (abs_count >> 2) % 2048;

          // CTRL 1 at edge E, the samples of word w from E on, and the request
          reg_drive_point();
          restart_edge = cyc + 6;
          fork
            axi_write(CTRL, CAPTURE_EN);
            for (int i = 0; i < 6 + last + 6; i++) begin
              @(drive_ev);
              if (cyc == restart_edge - 1) begin
                capture_on = 1;
                fill_count = 0;
                writer_abs = abs_count;
              end
              smp_valid = 1'b0;
              if (cyc + 1 >= restart_edge + start && (cyc + 1 - restart_edge - start) % spacing == 0
                  && cyc + 1 - restart_edge <= last) begin
                present(smp_mem[next % seg_count(0)][7:0]);
                next++;
              end
              if (cyc + 2 == restart_edge + request_edges[request]) begin
                fork
                  rewind_request(word, 0, -1);
                join_none
              end
            end
          join
          @(drive_ev);
          smp_valid = 1'b0;
          rewind_wait(300, 0, what);
          trials++;
          if (last_b_edge - 2 != restart_edge || rq_accept_edge != restart_edge + request_edges[request])
            sweep_fail($sformatf("%s: CTRL at edge %0d, request at %0d, planned %0d and %0d", what, last_b_edge - 2,
                                 rq_accept_edge, restart_edge, restart_edge + request_edges[request]));
          else if (rq_mode != RW_ERR_FIRST)
            sweep_fail({what, ": the bench classed word w as held"});
          else if (rq_fault != "" || rq_result != 2 || rq_beats != 0)
            sweep_fail($sformatf("%s: %0d words delivered, and %s", what, rq_beats,
                                 rq_fault == "" ? "no error beat" : rq_fault));
        end
      end
    end
    rq_quiet = 0;
    sweep_end("requests for a word begun before capture", trials);
    clear_status();
  endtask

  // Full history at one sample per clock. A is the edge that accepts the sample completing word W, after
  // which the writer fills W+1, until then the oldest word held. A request for W+1, or one that streams
  // into it from W or W-1, taken from A-4 to A+5, gets the samples just accepted for W+1 or the error beat,
  // never its previous lap.
  task automatic rewind_lap_sweep(inout int next);
    int lead;
    int offset;
    int trials;
    int delivered;
    int ended;
    int word;
    int trigger;
    int stage;
    longint accept_edge;
    string words;
    string what;
    set_ctrl(1, 0);
    send_rewind_samples(next, 8200);
    check(fill_count == 8192, "lap sweep: history not full");
    rq_quiet = 1;
    trials = 0;
    delivered = 0;
    ended = 0;
    lead = 0;
    offset = 0;
    stage = 0;
    while (lead < 3) begin
      @(drive_ev);
      present(smp_mem[next % seg_count(0)][7:0]);
      next++;
      case (stage)
        0: if (!rq_active && !rq_presenting) begin
          // word W three words ahead, the request planned for edge A + offset
          word = (abs_count >> 2) + 3;
          trigger = 4 * word + 2 + offset;
          words = "W+1";
          if (lead == 1) words = "W and W+1";
          if (lead == 2) words = "W-1 to W+1";
          what = $sformatf("request for %s taken at A%s, full history at one sample per clock", words,
                           edge_offset(offset));
          stage = 1;
        end
        1: if (abs_count - 1 == trigger) begin
          fork
            rewind_request((word + 1 - lead) % 2048, lead, RW_ANY);
          join_none
          stage = 2;
        end
        default: if (!rq_presenting && !rq_active) begin
          trials++;
          accept_edge = smp_abs_time[4 * word + 3] + 1 + offset;
          if (rq_accept_edge != accept_edge)
            sweep_fail($sformatf("%s: request taken at edge %0d, planned %0d", what, rq_accept_edge, accept_edge));
          else if (rq_fault != "" || rq_result == 3)
            sweep_fail($sformatf("%s: %s", what, rq_fault == "" ? "a word other than its samples" : rq_fault));
          if (rq_result == 2) ended++;
          else delivered++;
          // next case: offsets 0 to 5 with no lead, -3 to 3 from W, -4 to 3 from W-1
          offset++;
          if (offset > (lead == 0 ? 5 : 3)) begin
            lead++;
            offset = lead == 1 ? -3 : -4;
          end
          stage = 0;
        end
      endcase
    end
    @(drive_ev);
    smp_valid = 1'b0;
    rq_quiet = 0;
    $display("lap sweep: %0d requests, %0d delivered the new samples, %0d ended with rwd_err", trials, delivered,
             ended);
    sweep_end("requests at the word the writer has just entered", trials);
    clear_status();
  endtask

  // resets of one domain

  task automatic test_reset();
    logic [31:0] data;
    logic [31:0] position;
    logic [31:0] fill_before;
    int from;
    int base;
    longint start;
    load_case("reset");
    reset_all();
    axi_timeout = 400;
    configure(0);
    set_irq_enable('h1F);

    // stale history, then a replay of it with live traffic and a rewind in flight
    set_ctrl(1, 0);
    send(seg_start(0), seg_count(0), 1);
    set_ctrl(1, 1);
    clear_status();
    from = strobes.size();
    command(REPLAY);
    send_async(seg_start(1), seg_count(1), 0);
    rq_hold = 1;
    rewind_request(((write_addr() >> 2) - 100) % 2048, 60, RW_ANY);
    start = cyc;
    while (strobes.size() == from && cyc - start < 3000) @(drive_ev);
    check(strobes.size() > from, "no lock from the stale history before the core reset");
    cycles(200);
    expect_reg(STATUS, ST_REPLAY_BUSY, ST_REPLAY_BUSY, "replay running before the core reset");
    clear_status();

    // core reset alone: commands written now are dropped
    core_reset_begin();
    expect_reg(STATUS, ST_CORE_RESET, ST_CORE_RESET, "during the core reset");
    expect_reg(FILL, '1, 0, "during the core reset");
    expect_reg(WRITE_ADDR, '1, 0, "during the core reset");
    expect_reg(CTRL, '1, CAPTURE_EN | SEARCH_EN, "registers kept through the core reset");
    command(REPLAY | REWIND_ABORT | ARM);
    wait_sending();
    rq_hold = 0;
    cycles(4);
    from = strobes.size();
    core_reset_end();

    // first cycle after it: a sample and a rewind request of the writer's word
    fork
      send_async(seg_start(2), seg_count(2), 3);
      rewind_request(0, 1, RW_FULL);
    join
    cycles(30);
    expect_reg(STATUS, ST_REPLAY_DONE | ST_REWIND_ERR | ST_CORE_RESET | ST_REPLAY_BUSY, 0,
               "after the core reset, with a command written during it");
    wait_sending();
    cycles(60);
    rewind_wait(100, 1, "rewind of word 0 after the core reset");
    check_windows(2, 0, 0, 1, from, "live search after the core reset");
    expect_reg(FILL, 'h3FFF, seg_count(2), "fill after the core reset");

    // replay of everything since the core reset: no stale word
    arm_sequence("after the core reset");
    clear_status();
    from = strobes.size();
    command(REPLAY);
    wait_status(ST_REPLAY_DONE, 2000, "replay after the core reset");
    cycles(60);
    check_windows(2, 0, 1, 1, from, "replay after the core reset");
    check_final_registers("after the core reset");

    // a second core reset, with a replay command and samples from its first cycles
    arm_sequence("before the second core reset");
    clear_status();
    core_reset(6);
    from = strobes.size();
    fork
      send_async(seg_start(2), seg_count(2), 3);
      command(REPLAY);
    join
    wait_status(ST_REPLAY_DONE, 2000, "replay in the first cycles after the core reset");
    wait_sending();
    cycles(60);
    check_windows(2, 0, 0, 1, from, "replay and live search from the first cycles after the core reset");

    // register reset alone in mid-traffic, with a rewind and a read in flight
    arm_sequence("before the register reset");
    axi_read(LOCK_POS, position);
    from = strobes.size();
    send_async(seg_start(3), seg_count(3), 0);
    cycles(300);
    rq_stall = 1;
    rewind_request(((write_addr() >> 2) - 40) % 2048, 30, RW_FULL);
    reg_reset_begin();
    cycles(20);
    fork
      begin
        axi_read_ex(THRESHOLD, 0, data);
        check(data == 'h0A0, $sformatf("THRESHOLD 0x%0x after the register reset", data));
      end
      begin
        reg_reset_end();
      end
    join
    set_irq_enable('h1F);
    expect_reg(CTRL, '1, 0, "register reset");
    expect_reg(STATUS, 'h1F, 0, "register reset clears the sticky bits");
    check(irq === 1'b0, "irq after the register reset");
    expect_reg(SYNC_LEN, '1, 31, "register reset");
    expect_reg(HYP_STEP0, '1, 'h8000, "register reset");
    expect_reg(HYP_SLICE0 + 8'h0C, '1, 'h10, "register reset");
    expect_reg(LOCK_POS, '1, position, "lock fields kept through the register reset");
    start = abs_count;
    axi_read(WRITE_ADDR, data);
    check(data >= start % 8192 && data <= abs_count % 8192,
          $sformatf("WRITE_ADDR %0d after the register reset, bench counts %0d", data, abs_count % 8192));
    axi_read(FILL, fill_before);
    cycles(200);
    expect_reg(FILL, '1, fill_before, "fill frozen with capture off");
    rewind_wait(3000, 1, "rewind through the register reset");
    rq_stall = 0;
    wait_sending();
    cycles(60);
    expect_no_strobe(from, "search after the register reset");

    // replay just after a register reset finds a word captured before it
    configure(4);
    set_ctrl(1, 0);
    base = write_addr();
    send(seg_start(4), seg_count(4), 1);
    cycles(10);
    reg_reset_begin();
    cycles(10);
    reg_reset_end();
    configure(4);
    set_ctrl(0, 1);
    expect_reg(FILL, 'h3FFF, seg_count(4), "fill kept through the register reset");
    from = strobes.size();
    command(REPLAY);
    rewind_request(((write_addr() >> 2) - 8) % 2048, 3, RW_FULL);
    wait_status(ST_REPLAY_DONE, 2000, "replay after the register reset");
    cycles(60);
    rewind_wait(200, 1, "rewind after the register reset");
    check_windows(4, base, 0, 1, from, "replay after the register reset");
    core_reset_event_sweep();
  endtask

  // The pin falls delay_ns after the caller's clock edge, off the bench's drive points.
  task automatic core_reset_fall(input real delay_ns);
    #(delay_ns);
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    smp_valid = 1'b0;
    rwd_req_valid = 1'b0;
    @(drive_ev);
    core_in_reset_settled = 1'b1;
  endtask

  // Core resets alone, each after one lock event, so that the lock toggle is 1 while STATUS is clear and
  // IRQ_ENABLE[0] is set. A reset falling at any point of a reg_clk period sets no sticky bit and leaves irq
  // low. A lock strobe in the core cycle before the one in which the pin falls, or in the cycle before that, is
  // recorded in STATUS.LOCK.
  task automatic core_reset_event_sweep();
    logic [31:0] data;
    longint quiet_from;
    int from;
    int parities;
    real delay;
    set_ctrl(0, 0);
    configure_flat(100, 'hFFFF);
    set_irq_enable(ST_LOCK);
    clear_status();
    set_ctrl(0, 1);

    // pin falling every 0.5 ns over a reg_clk period, no event near it
    for (int step = 0; step < 54; step++) begin
      delay = 0.5 * step;
      from = strobes.size();
      send_value(8'h64, 125, 1);
      cycles(30);
      if (strobes.size() == from) sweep_fail($sformatf("no lock before the core reset at %0.1f ns", delay));
      expect_reg(STATUS, ST_LOCK, ST_LOCK, "lock event before a core reset");
      axi_write(STATUS, ST_LOCK);
      cycles(4);
      quiet_from = cyc;
      @(posedge reg_clk);
      core_reset_fall(delay);
      cycles(4);
      core_reset_end();
      cycles(12);
      axi_read(STATUS, data);
      if ((data & 'h1F) != 0 || irq_rise_cycle >= quiet_from)
        sweep_fail($sformatf("core reset alone, falling %0.1f ns after a reg_clk edge: STATUS 0x%02x, %s %0d, %s %0d",
                             delay, data & 'h1F, "last irq rise in cycle", irq_rise_cycle, "quiet from", quiet_from));
    end
    sweep_end("core resets alone", 54);

    // pin falling 0.5 to 26.5 ns after the edge that ends a lock strobe, strobes on both reg_clk phases
    parities = 0;
    for (int parity = 0; parity < 2; parity++) begin
      for (int step = 1; step < 54; step++) begin
        delay = 0.5 * step;
        reg_drive_point();
        cycles(parity);
        from = strobes.size();
        send_value(8'h64, 125, 1);
        do @(sample_ev); while (lock_valid !== 1'b1 && cyc < watchdog_cycles);
        parities |= 1 << (cyc % 2);
        @(posedge core_clk);
        core_reset_fall(delay);
        cycles(4);
        core_reset_end();
        cycles(12);
        axi_read(STATUS, data);
        if ((data & ST_LOCK) == 0)
          sweep_fail($sformatf("core reset falling %0.1f ns after the edge that ends a lock strobe, %s: %s", delay,
                               parity_text(strobes[from].cycle), "LOCK not recorded"));
        axi_write(STATUS, ST_LOCK);
      end
    end
    check(parities == 3, "lock strobes before the core resets did not fall on both core edge parities");
    sweep_end("lock events just before a core reset", 106);
    set_ctrl(0, 0);
  endtask

  // overflow and replay overrun at one sample per clock

  task automatic test_overrun();
    logic [31:0] data;
    int base;
    int from;
    load_case("overrun");
    reset_all();
    configure(0);
    set_irq_enable(ST_OVERFLOW);
    set_ctrl(1, 1);
    send(seg_start(0), seg_count(0), 1);
    cycles(60);
    check_windows(0, 0, 0, 1, 0, "one sample per clock");
    axi_read(OVERFLOWS, data);
    check(data[7:0] != 0, "no overflow counted at step 31,457 and one sample per clock");
    check(data[31:8] == 0, $sformatf("overflow counted at a step of 32,768 or more: OVERFLOWS 0x%08x", data));
    expect_reg(STATUS, ST_OVERFLOW, ST_OVERFLOW, "overflow status");
    check(irq === 1'b1, "irq not set by the overflow");

    set_ctrl(0, 0);
    configure(1);
    clear_status();
    set_irq_enable(ST_REPLAY_OVERRUN);
    set_ctrl(1, 0);
    base = write_addr();
    send(seg_start(1), seg_param(1, 0), 1);
    cycles(8);
    expect_reg(FILL, 'h3FFF, 8192, "overrun history");
    set_ctrl(1, 1);
    from = strobes.size();
    command(REPLAY);
    send(seg_start(1) + seg_param(1, 0), seg_param(1, 1), 1);
    cycles(60);
    expect_reg(STATUS, ST_REPLAY_OVERRUN | ST_REPLAY_BUSY, ST_REPLAY_OVERRUN, "replay overrun");
    check(irq === 1'b1, "irq not set by the overrun");
    check_windows(1, base, 0, 1, from, "live search after the overrun");

    // each hypothesis in turn with the smallest step, which at one sample per clock overflows exactly as
    // often as its queue gives, while each of the others locks
    for (int segment = 2; segment < 6; segment++) begin
      logic [31:0] earlier;
      int fast;
      int counted;
      int expected;
      fast = seg_param(segment, 2);
      set_ctrl(0, 0);
      configure(segment);
      clear_status();
      axi_read(OVERFLOWS, earlier);
      set_ctrl(0, 1);
      base = write_addr();
      from = strobes.size();
      send(seg_start(segment), seg_param(segment, 0), 2);
      send_with_arms(seg_start(segment) + seg_param(segment, 0), seg_count(segment) - seg_param(segment, 0), 1,
                     $sformatf("hypothesis %0d overflowing", fast));
      cycles(60);
      check_windows(segment, base, 0, seg_param(segment, 3), from, $sformatf("hypothesis %0d overflowing", fast));
      axi_read(OVERFLOWS, data);
      for (int hyp = 0; hyp < 4; hyp++) begin
        counted = int'(data[8 * hyp +: 8]) - int'(earlier[8 * hyp +: 8]);
        expected = hyp == fast ? seg_param(segment, 1) : 0;
        check(counted == expected, $sformatf("hypothesis %0d at the smallest step: %0d overflows of %0d, %0d expected",
                                             fast, counted, hyp, expected));
      end
      expect_reg(STATUS, ST_OVERFLOW, ST_OVERFLOW, "overflow status");
    end

    // the overflow count saturates
    set_ctrl(0, 0);
    configure(0);
    set_ctrl(0, 1);
    send_value(8'h20, 20000, 1);
    cycles(20);
    axi_read(OVERFLOWS, data);
    check(data[7:0] == 255, $sformatf("overflow count %0d after 20,000 samples at one per clock", data[7:0]));
  endtask

  // window rules, ties, re-arm, sync length

  task automatic test_window();
    string what;
    int second;
    int base;
    int from;
    int latency;
    int delay;
    int index;
    longint first_cycle;
    longint predicted;
    load_case("window");
    reset_all();
    set_irq_enable(ST_LOCK);
    measure_latency = 1;

    // ties, and two single-strobe locks on opposite core edge parities
    configure(0);
    set_ctrl(1, 1);
    second = seg_param(0, 0);
    base = write_addr();
    send_with_arms(seg_start(0), second, 3, "ties");
    check(strobes.size() >= 1, "ties: no lock");
    if (strobes.size() >= 1) begin
      first_cycle = strobes[0].cycle;
      latency = int'(strobes[0].cycle - smp_time[strobes[0].addr]);
      index = -1;
      for (int i = seg_word(0, 13); i < seg_word(0, 13) + seg_word(0, 14); i++)
        if (entry_window(i) == 1) index = int'(lock_mem[i][12:0]);
      predicted = cyc + 1 + 3 * (index - second) + latency;
      delay = (predicted % 2) == (first_cycle % 2) ? 1 : 0;
      cycles(delay);
    end
    send(seg_start(0) + second, seg_count(0) - second, 3);
    cycles(40);
    check_windows(0, base, 0, 2, 0, "ties");
    if (strobes.size() >= 2) check(strobes[0].cycle % 2 != strobes[strobes.size() - 1].cycle % 2,
                                   "second tie lock not on the other core edge parity");
    expect_reg(STATUS, ST_LOCK, ST_LOCK, "lock on the second parity");
    check(irq === 1'b1, "irq not set by the lock on the second parity");
    axi_write(STATUS, ST_LOCK);

    // a better lock one sample later; a closed window that only ARM reopens
    set_ctrl(0, 0);
    configure(1);
    set_ctrl(1, 1);
    base = write_addr();
    from = strobes.size();
    send_with_arms(seg_start(1), seg_param(1, 0), 3, "improvement");
    cycles(40);
    expect_reg(STATUS, ST_ARMED, 0, "window closed");
    send_with_arms(seg_start(1) + seg_param(1, 0), seg_count(1) - seg_param(1, 0), 3, "re-arm");
    cycles(40);
    check_windows(1, base, 0, 2, from, "improvement and re-arm");
    check_final_registers("improvement");

    // sync length 16 and 32
    for (int segment = 2; segment < 4; segment++) begin
      set_ctrl(0, 0);
      configure(segment);
      set_ctrl(1, 1);
      base = write_addr();
      from = strobes.size();
      send(seg_start(segment), seg_count(segment), 3);
      cycles(40);
      check_windows(segment, base, 0, 1, from, $sformatf("sync length %0d", seg_param(segment, 0)));
      check_final_registers($sformatf("sync length %0d", seg_param(segment, 0)));
    end

    // One sample per clock, with hypotheses 2 and 3 reporting up to two samples late. The better result for
    // the address before the first strobe arrives after it, and the window must end on it.
    for (int segment = 4; segment < 8; segment++) begin
      what = $sformatf("hypothesis %0d reporting late with a higher score: final lock as in address order",
                       seg_param(segment, 0));
      if (seg_param(segment, 1) != 0)
        what = $sformatf("hypothesis %0d reporting late with an equal score: final lock as in address order",
                         seg_param(segment, 0));
      align_block(16);
      if (seg_param(segment, 2) != 0) send_value(8'h00, seg_param(segment, 2), 2);
      configure(segment);
      set_ctrl(0, 1);
      base = write_addr();
      from = strobes.size();
      send(seg_start(segment), seg_count(segment), 1);
      cycles(40);
      check_windows(segment, base, 0, 1, from, what);
    end
    test_edges();
    measure_latency = 0;
    search_restart_sweep();
    frozen_replay_sweep();
  endtask

  // The search is cleared and set again by writes that take effect four core cycles apart, while results of
  // the stopped search are still on their way to the winner select. Every sample scores 112, so any of those
  // results would lock. No strobe may follow the cycle after the clear until the restarted search has seen
  // 8(L-1)+1 = 121 points. The last two cases run every step at 32,617, which at one sample per clock keeps
  // two points in each island queue from input 217, so the stopped search's results arrive two cycles later.
  task automatic search_restart_sweep();
    logic [7:0] addrs [4];
    logic [31:0] values [4];
    longint effect [4];
    int count;
    int rise;
    bit replay;
    int score;
    longint stop_edge;
    longint rise_edge;
    longint accepted;
    int oldest;
    int from;
    int started;
    int restarted;
    bit deep;
    bit faulty;
    string what;
    set_ctrl(0, 0);
    configure_flat(100, 'hFFFF);
    for (int variant = 0; variant < 6; variant++) begin
      // CTRL 1 and 3; with THRESHOLD between; with SYNC_WORD and THRESHOLD between; with REPLAY after them;
      // the first two again with the queues two points deep
      deep = variant >= 4;
      replay = variant == 3;
      score = 112;
      addrs[0] = CTRL;
      values[0] = CAPTURE_EN;
      case (deep ? variant - 4 : variant)
        0: begin
          addrs[1] = CTRL;
          values[1] = CAPTURE_EN | SEARCH_EN;
          count = 2;
          rise = 1;
        end
        1: begin
          addrs[1] = THRESHOLD;
          values[1] = 96;
          addrs[2] = CTRL;
          values[2] = CAPTURE_EN | SEARCH_EN;
          count = 3;
          rise = 2;
        end
        2: begin
          // the new word misses its first symbol, so a result of the restarted search scores 98
          addrs[1] = SYNC_WORD;
          values[1] = 'h7FFF;
          addrs[2] = THRESHOLD;
          values[2] = 96;
          addrs[3] = CTRL;
          values[3] = CAPTURE_EN | SEARCH_EN;
          count = 4;
          rise = 3;
          score = 98;
        end
        default: begin
          addrs[1] = CTRL;
          values[1] = CAPTURE_EN | SEARCH_EN;
          addrs[2] = COMMAND;
          values[2] = REPLAY;
          count = 3;
          rise = 1;
        end
      endcase
      what = $sformatf("search cleared at E and set at E+%0d", 4 * rise);
      if (replay) what = {what, ", REPLAY at once"};
      if (deep) begin
        what = {what, ", queues two points deep"};
        for (int hyp = 0; hyp < 4; hyp++) axi_write(HYP_STEP0 + 8'(4 * hyp), 32617);
      end

      // a closed window and ARM, which opens the next one at once, and the clear after input 260
      clear_status();
      set_ctrl(1, 1);
      from = strobes.size();
      started = abs_count;
      steady_value = 8'h64;
      send_until_stopped();
      while (strobes.size() == from && cyc < watchdog_cycles) @(drive_ev);
      cycles(30);
      arm_sequence(what);
      while (abs_count - started < 260) @(drive_ev);

      // stop and restart, with the samples going on, or stopping at the clear for the replay
      from = strobes.size();
      axi_write_chain(addrs, values, count, replay, effect);
      stop_edge = effect[0];
      rise_edge = effect[rise];
      if (replay) begin
        oldest = (writer_abs - fill_count) % 8192;
        wait_status(ST_REPLAY_DONE, 4000, what);
      end else begin
        while (cyc < rise_edge + 240) @(drive_ev);
        input_stop = 1;
      end
      wait_sending();
      cycles(40);

      // Strobes after the cycle that starts at E+1. The replay sends at most one sample a cycle from its oldest
      // one, and a live result belongs to the restarted search only if its sample came after the rise.
      restarted = 0;
      faulty = 0;
      for (int i = from; i < strobes.size() && !faulty; i++) begin
        if (strobes[i].cycle < stop_edge + 2) continue;
        accepted = smp_time[strobes[i].addr] + 1;
        faulty = 1;
        if (strobes[i].cycle < rise_edge + 121)
          sweep_fail($sformatf("%s: lock strobe in cycle E+%0d, before the restarted search has seen 121 points: %s",
                               what, strobes[i].cycle - stop_edge, strobe_text(strobes[i])));
        else if (!replay && accepted < rise_edge + 120)
          sweep_fail($sformatf("%s: lock strobe for the sample accepted at E%s, which the stopped search took: %s",
                               what, edge_offset(int'(accepted - stop_edge)), strobe_text(strobes[i])));
        else if (replay && distance(strobes[i].addr, oldest) < 120)
          sweep_fail($sformatf("%s: replay lock %0d samples after its first sample: %s", what,
                               distance(strobes[i].addr, oldest), strobe_text(strobes[i])));
        else if (restarted == 0 && strobes[i].score != score)
          sweep_fail($sformatf("%s: first lock of the restarted search scores %0d, its configuration gives %0d", what,
                               strobes[i].score, score));
        else
          faulty = 0;
        restarted++;
      end
      if (restarted == 0) sweep_fail({what, ": the restarted search never locked"});
      set_ctrl(0, 0);
      if (variant != 0 && variant != 3) configure_flat(100, 'hFFFF);
    end
    sweep_end("search restarts", 6);
  endtask

  // A history captured with the search off and frozen, then replayed with the writer's address far from it.
  // The first live result after the replay must close the window wherever the live addresses lie, so that
  // ARM arms and the next word locks.
  task automatic frozen_replay_sweep();
    int distances [5];
    int word_start;
    int target;
    int from;
    logic [31:0] status;
    string what;
    distances = '{100, 3000, 4100, 5000, 8000};
    for (int i = 0; i < 5; i++) begin
      what = $sformatf("replay of a frozen history, live addresses %0d samples after its lock", distances[i]);

      // sniff, freeze, and let the addresses run on
      set_ctrl(0, 0);
      configure_flat(90, 'hD391);
      clear_status();
      set_ctrl(1, 0);
      send_noise(600, 1);
      word_start = write_addr();
      send_word('hD391, 1);
      send_noise(2, 1);
      set_ctrl(0, 0);
      target = (word_start + 121 + distances[i]) % 8192;
      send_noise((target - write_addr() + 8192) % 8192, 1);

      // wake-up replay, which locks on the word
      set_ctrl(0, 1);
      from = strobes.size();
      command(REPLAY);
      wait_status(ST_REPLAY_DONE, 3000, what);
      cycles(30);
      if (strobes.size() != from + 1 || strobes[from].addr != (word_start + 121) % 8192 || strobes[from].score != 112)
        sweep_fail($sformatf("%s: replay gave %0d strobes, the first %s, expected one of score 112 at address %0d",
                             what, strobes.size() - from, strobes.size() > from ? strobe_text(strobes[from]) : "none",
                             (word_start + 121) % 8192));

      // live samples every two cycles, then ARM and the word again
      send_noise(200, 2);
      axi_read(STATUS, status);
      if ((status & (ST_LOCK | ST_ARMED)) != ST_LOCK)
        sweep_fail($sformatf("%s: STATUS 0x%08x after 200 live samples, the window is still open", what, status));
      axi_write(STATUS, ST_LOCK);
      command(ARM);
      axi_read(STATUS, status);
      if ((status & ST_ARMED) == 0) sweep_fail({what, ": ARM did not arm"});
      from = strobes.size();
      word_start = write_addr();
      send_word('hD391, 2);
      send_noise(40, 2);
      cycles(40);
      if (strobes.size() != from + 1 || strobes[from].hyp != 0 || strobes[from].bin != 0
          || strobes[from].score != 112 || strobes[from].addr != (word_start + 121) % 8192)
        sweep_fail($sformatf("%s: %0d strobes for the live word, the first %s, expected one of score 112 at %0d",
                             what, strobes.size() - from, strobes.size() > from ? strobe_text(strobes[from]) : "none",
                             (word_start + 121) % 8192));
    end
    set_ctrl(0, 0);
    sweep_end("frozen replays", 5);
  endtask

  // Pads with samples that the search and the history do not take, so that the next segment starts at an
  // address that is a multiple of the given block.
  task automatic align_block(input int block);
    set_ctrl(0, 0);
    if (abs_count % block != 0) send_value(8'h00, block - abs_count % block, 2);
  endtask

  // window edges and thresholds
  task automatic test_edges();
    int base;
    int from;
    string what;
    load_case("edges");

    // First strobes at every offset in a block of 16, each followed by a better result 7 or 8 samples
    // later from another hypothesis. Then thresholds one below, at and one above a word's score.
    for (int segment = 0; segment < 2; segment++) begin
      what = segment == 0 ? "window edges" : "threshold at the score";
      align_block(16);
      if (seg_param(segment, 2) != 0) send_value(8'h00, seg_param(segment, 2), 2);
      configure(segment);
      set_ctrl(0, 1);
      base = write_addr();
      from = strobes.size();
      send_with_arms(seg_start(segment), seg_count(segment), 3, what);
      cycles(60);
      check_windows(segment, base, 0, seg_param(segment, 0), from, what);
    end

    // negative threshold, first results after the warm-up lock
    set_ctrl(0, 0);
    configure(2);
    set_ctrl(0, 1);
    base = write_addr();
    from = strobes.size();
    send(seg_start(2), seg_count(2), 3);
    cycles(60);
    check_windows(2, base, 0, 1, from, "negative threshold");
    expect_reg(STATUS, ST_ARMED | ST_LOCK, ST_LOCK, "negative threshold");
    axi_write(STATUS, ST_LOCK);

    // one sample per clock, results of two addresses in one cycle
    set_ctrl(0, 0);
    configure(3);
    set_ctrl(0, 1);
    base = write_addr();
    from = strobes.size();
    send_with_arms(seg_start(3), seg_count(3), 1, "one sample per clock");
    cycles(60);
    check_windows(3, base, 0, seg_param(3, 0), from, "one sample per clock");

    // The input stops at the locked sample, which leaves the window open until the search is cleared.
    // No result from before the search is set again may lock.
    set_ctrl(0, 0);
    configure(4);
    clear_status();
    set_ctrl(0, 1);
    base = write_addr();
    from = strobes.size();
    send(seg_start(4), seg_param(4, 0), 3);
    cycles(60);
    check_windows(4, base, 0, 1, from, "input stopped at the lock");
    expect_reg(STATUS, ST_ARMED | ST_LOCK, ST_ARMED | ST_LOCK, "window open with the input stopped");
    clear_status();
    from = strobes.size();
    set_ctrl(0, 0);
    expect_reg(STATUS, ST_ARMED, 0, "search cleared with a window open");
    set_ctrl(0, 1);
    cycles(200);
    expect_no_strobe(from, "search set again after a lock");
    expect_reg(STATUS, ST_ARMED | ST_LOCK, ST_ARMED, "search set again after a lock");
    base = write_addr();
    send(seg_start(4) + seg_param(4, 0), seg_count(4) - seg_param(4, 0), 3);
    cycles(60);
    check_windows(4, base, 1, 1, from, "lock after the restart");

    // offset products outside 16 bits
    set_ctrl(0, 0);
    clear_status();
    configure(5);
    set_ctrl(0, 1);
    base = write_addr();
    from = strobes.size();
    send_with_arms(seg_start(5), seg_count(5), 3, "offset products outside 16 bits");
    cycles(60);
    check_windows(5, base, 0, seg_param(5, 0), from, "offset products outside 16 bits");
  endtask

  // register port

  // Drives both writes by hand, because the first response is held back.
  task automatic second_write_while_response_waits();
    bit aw_done;
    bit w_done;
    int responses;
    int step;
    logic [31:0] data;
    axi_write(THRESHOLD, 'h000);
    reg_drive_point();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = THRESHOLD;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = 'h011;
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1'b0;
    aw_done = 0;
    w_done = 0;
    step = 0;
    while (!(aw_done && w_done) && step < 16) begin
      reg_sample_point();
      if (s_axi_awvalid && s_axi_awready === 1'b1) aw_done = 1;
      if (s_axi_wvalid && s_axi_wready === 1'b1) w_done = 1;
      reg_drive_point();
      if (aw_done) s_axi_awvalid = 1'b0;
      if (w_done) s_axi_wvalid = 1'b0;
      step++;
    end
    check(aw_done && w_done, "first write not taken");

    // second write presented while the first response is held
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = 'h022;
    aw_done = 0;
    w_done = 0;
    for (int i = 0; i < 8; i++) begin
      reg_sample_point();
      if (s_axi_awvalid && s_axi_awready === 1'b1) aw_done = 1;
      if (s_axi_wvalid && s_axi_wready === 1'b1) w_done = 1;
      reg_drive_point();
      if (aw_done) s_axi_awvalid = 1'b0;
      if (w_done) s_axi_wvalid = 1'b0;
    end
    check(s_axi_bvalid === 1'b1, "first response not waiting");
    axi_read(THRESHOLD, data);
    check(data == 'h011, $sformatf("THRESHOLD 0x%0x while the first response waits, expected 0x011", data));

    // release bready: two responses, the second write after the first response
    responses = 0;
    s_axi_bready = 1'b1;
    step = 0;
    while (responses < 2 && step < 32) begin
      reg_sample_point();
      if (s_axi_bvalid === 1'b1) responses++;
      if (s_axi_awvalid && s_axi_awready === 1'b1) aw_done = 1;
      if (s_axi_wvalid && s_axi_wready === 1'b1) w_done = 1;
      reg_drive_point();
      if (aw_done) s_axi_awvalid = 1'b0;
      if (w_done) s_axi_wvalid = 1'b0;
      step++;
    end
    check(responses == 2, $sformatf("%0d responses for two writes", responses));
    s_axi_bready = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    expect_reg(THRESHOLD, '1, 'h022, "second write");
  endtask

  task automatic test_axi();
    logic [31:0] data;
    logic [31:0] old;
    longint read_edge;
    longint write_edge;
    int steps [7];
    int stored [7];
    int lengths [6];
    logic [7:0] config_addr [11];
    logic [31:0] config_kept [11];
    logic [31:0] config_ignored [11];
    reset_all();

    // reset values
    expect_reg(CTRL, '1, 0, "reset value");
    expect_reg(COMMAND, '1, 0, "reset value");
    expect_reg(STATUS, '1, 0, "reset value");
    expect_reg(IRQ_ENABLE, '1, 0, "reset value");
    expect_reg(THRESHOLD, '1, 'h0A0, "reset value");
    expect_reg(SYNC_WORD, '1, 0, "reset value");
    expect_reg(SYNC_LEN, '1, 31, "reset value");
    for (int hyp = 0; hyp < 4; hyp++) begin
      expect_reg(HYP_STEP0 + 8'(4 * hyp), '1, 'h8000, "reset value");
      expect_reg(HYP_SLICE0 + 8'(4 * hyp), '1, 'h10, "reset value");
    end
    expect_reg(FILL, '1, 0, "reset value");
    expect_reg(WRITE_ADDR, '1, 0, "reset value");
    expect_reg(LOCK_POS, '1, 0, "reset value");
    expect_reg(LOCK_SCORE, '1, 0, "reset value");
    expect_reg(OVERFLOWS, '1, 0, "reset value");
    expect_reg(8'h1C, '1, 0, "unmapped");
    expect_reg(8'h54, '1, 0, "unmapped");
    expect_reg(8'hFC, '1, 0, "unmapped");

    // address and data in either order or together
    axi_write_ex(SYNC_WORD, 32'h1234_5678, 4'hF, 0, 3);
    expect_reg(SYNC_WORD, '1, 32'h1234_5678, "address before data");
    axi_write_ex(SYNC_WORD, 32'h9ABC_DEF0, 4'hF, 3, 0);
    expect_reg(SYNC_WORD, '1, 32'h9ABC_DEF0, "data before address");
    axi_write_ex(SYNC_WORD, 32'h0F0F_F0F0, 4'hF, 0, 0);
    expect_reg(SYNC_WORD, '1, 32'h0F0F_F0F0, "address and data together");
    axi_write_ex(SYNC_WORD, 32'hAAAA_AAAA, 4'b0101, 0, 0);
    expect_reg(SYNC_WORD, '1, 32'h0FAA_F0AA, "byte strobes");
    axi_write_ex(HYP_SLICE0 + 8'h04, 32'h00FF_FF3F, 4'b0010, 0, 0);
    expect_reg(HYP_SLICE0 + 8'h04, '1, 32'h0000_FF10, "byte strobes");

    // a read and a write of one register taken at the same edge return the old value
    axi_write(THRESHOLD, 'h0A0);
    fork
      axi_write_ex(THRESHOLD, 'h055, 4'hF, 0, 0);
      begin
        axi_read_ex(THRESHOLD, 0, data);
        read_edge = last_ar_edge;
      end
    join
    if (read_edge != last_w_edge || read_edge != last_aw_edge)
      fail("read and write of one register were not taken at the same edge");
    else check(data == 'h0A0, $sformatf("same-edge read returned 0x%0x, expected the old value 0x0a0", data));
    expect_reg(THRESHOLD, '1, 'h055, "write with a same-edge read");

    // a read taken one cycle after the later write handshake still returns the old value, later ones the new
    for (int delay = 1; delay <= 3; delay++) begin
      old = 'h040 + delay;
      axi_write(THRESHOLD, old);
      fork
        axi_write_ex(THRESHOLD, 'h100 + delay, 4'hF, 0, 0);
        begin
          axi_read_ex(THRESHOLD, delay, data);
          read_edge = last_ar_edge;
        end
      join
      write_edge = last_aw_edge > last_w_edge ? last_aw_edge : last_w_edge;
      if (read_edge <= write_edge + 2)
        check(data == old, $sformatf("read taken %0d cycles after the write returned 0x%0x, expected the old 0x%0x",
                                     (read_edge - write_edge) / 2, data, old));
      else
        check(data == 'h100 + delay, $sformatf("read taken %0d cycles after the write returned 0x%0x, expected 0x%0x",
                                               (read_edge - write_edge) / 2, data, 'h100 + delay));
    end

    // a second write taken while the first response waits for bready
    second_write_while_response_waits();

    // address bits [1:0] are ignored
    axi_write(THRESHOLD | 8'h03, 'h0AB);
    expect_reg(THRESHOLD | 8'h02, '1, 'h0AB, "address bits [1:0]");

    // saturation
    steps = '{0, 31456, 31457, 32768, 34078, 34079, 'hFFFF};
    stored = '{31457, 31457, 31457, 32768, 34078, 34078, 34078};
    for (int i = 0; i < 7; i++) begin
      axi_write(HYP_STEP0 + 8'h08, steps[i]);
      expect_reg(HYP_STEP0 + 8'h08, 'hFFFF, stored[i], $sformatf("HYP_STEP write of %0d", steps[i]));
    end
    lengths = '{0, 7, 14, 15, 16, 31};
    for (int i = 0; i < 6; i++) begin
      axi_write(SYNC_LEN, lengths[i]);
      expect_reg(SYNC_LEN, 'h1F, lengths[i] < 15 ? 15 : lengths[i], $sformatf("SYNC_LEN write of %0d",
                                                                                lengths[i]));
    end
    axi_write(THRESHOLD, 'h1FF);
    expect_reg(THRESHOLD, 'h1FF, 'h1FF, "negative threshold");

    // every configuration register ignores writes while the search is on
    config_addr = '{THRESHOLD, SYNC_WORD, SYNC_LEN, HYP_STEP0, HYP_STEP0 + 8'h04, HYP_STEP0 + 8'h08,
                    HYP_STEP0 + 8'h0C, HYP_SLICE0, HYP_SLICE0 + 8'h04, HYP_SLICE0 + 8'h08, HYP_SLICE0 + 8'h0C};
    config_kept = '{'h0C0, 'h1ACF_FC1D, 20, 32000, 33333, 'h8000, 34000, 'h0021_F80B, 'h00E0_2A3C, 'h0007_9C12,
                    'h0003_0010};
    config_ignored = '{'h077, 'h5555_5555, 25, 33000, 31500, 33000, 32768, 'h00DE_0734, 'h0011_D503, 'h0038_6321,
                       'h0001_0203};
    for (int i = 0; i < 11; i++) axi_write(config_addr[i], config_kept[i]);
    set_ctrl(0, 1);
    for (int i = 0; i < 11; i++) axi_write(config_addr[i], config_ignored[i]);
    for (int i = 0; i < 11; i++) expect_reg(config_addr[i], '1, config_kept[i], "write while searching");
    set_irq_enable('h1F);
    expect_reg(IRQ_ENABLE, '1, 'h1F, "IRQ_ENABLE while searching");
    set_irq_enable(0);
    set_ctrl(0, 0);
    axi_write(THRESHOLD, 'h077);
    expect_reg(THRESHOLD, '1, 'h077, "write after the search stops");

    // REPLAY with the search off and REWIND_ABORT with no request are ignored
    command(REPLAY | REWIND_ABORT);
    cycles(40);
    expect_reg(STATUS, '1, 0, "ignored commands");

    // sticky bits: replay done (fill 0), rewind error, overflow; W1C one at a time
    axi_write(HYP_STEP0, 31457);
    set_ctrl(0, 1);
    command(REPLAY);
    wait_status(ST_REPLAY_DONE, 400, "replay with an empty history");
    rewind_request(100, 0, -1);
    rewind_wait(200, 2, "rewind with an empty history");
    send_value(8'h10, 400, 1);
    cycles(20);
    expect_reg(STATUS, 'h1F, ST_REPLAY_DONE | ST_REWIND_ERR | ST_OVERFLOW, "sticky bits");
    expect_reg(COMMAND, '1, 0, "COMMAND reads 0");
    check(irq === 1'b0, "irq with no enable");
    set_irq_enable(ST_OVERFLOW | ST_REPLAY_DONE);
    cycles(4);
    check(irq === 1'b1, "irq with enabled bits set");
    axi_write_ex(STATUS, ST_REPLAY_DONE | 'hF00, 4'h0, 0, 0);
    expect_reg(STATUS, 'h1F, ST_REWIND_ERR | ST_OVERFLOW, "W1C of REPLAY_DONE with no byte strobes");
    check(irq === 1'b1, "irq with OVERFLOW still set");
    axi_write(STATUS, 0);
    expect_reg(STATUS, 'h1F, ST_REWIND_ERR | ST_OVERFLOW, "write of zeros");
    axi_write(STATUS, ST_OVERFLOW);
    cycles(4);
    check(irq === 1'b0, "irq after the enabled bits were cleared");
    axi_write(STATUS, ST_REWIND_ERR);
    expect_reg(STATUS, 'h1F, 0, "all sticky bits cleared");

    // unmapped writes change nothing
    axi_write(8'h1C, '1);
    axi_write(8'h54, '1);
    expect_reg(8'h1C, '1, 0, "unmapped");
    expect_reg(THRESHOLD, '1, 'h077, "after unmapped writes");
    expect_reg(SYNC_LEN, '1, 20, "after unmapped writes");
    expect_reg(IRQ_ENABLE, '1, ST_OVERFLOW | ST_REPLAY_DONE, "after unmapped writes");
  endtask

  initial begin
    errors = 0;
    axi_timeout = 64;
    measure_latency = 0;
    worst_latency = 0;
    latency_count = 0;
    for (int number = 0; number < hypotheses; number++) begin
      bin_worst_latency[number] = 0;
      bin_latency_count[number] = 0;
    end
    rq_stall = 0;
    rq_hold = 0;
    rq_active = 0;
    rq_presenting = 0;
    rq_done_count = 0;
    abs_count = 0;
    writer_abs = 0;
    fill_count = 0;
    capture_on = 0;
    arm_flags = 0;
    core_in_reset = 1;
    core_in_reset_settled = 1;
    reg_in_reset = 1;
    rq_id = 0;
    rq_last_edge = -1;
    stray_beats = 0;
    abort_edge = -10;
    arms_done = 0;
    sending = 0;
    irq_rise_cycle = -1;
    irq_mask = 0;
    lock_seen_since_reset = 0;
    rq_quiet = 0;
    sweep_faults = 0;
    noise_lfsr = 16'h5A3C;
    input_stop = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "none";
    case (test_name)
      "workload": watchdog_cycles = 60000;
      "live": watchdog_cycles = 450000;
      "replay": watchdog_cycles = 600000;
      "window": watchdog_cycles = 300000;
      "reset": watchdog_cycles = 200000;
      default: watchdog_cycles = 80000;
    endcase
    case (test_name)
      "workload": test_workload();
      "live": test_live();
      "replay": test_replay();
      "rewind": test_rewind();
      "reset": test_reset();
      "overrun": test_overrun();
      "window": test_window();
      "axi": test_axi();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
