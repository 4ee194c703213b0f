// Testbench of the correlator partition at its own ports
`timescale 1ns/1ps
`include "correlator_config.vh"

module correlator_tb;

  localparam int BINS = `CORRELATOR_NUM_BINS;
  localparam int CHAINS = `CORRELATOR_SCAN_CHAINS;
  localparam int LATENCY = 8;
  localparam int SETTINGS = 6;
  localparam int SEGMENTS = 8;

  typedef enum int {SEGMENT_RANDOM, SEGMENT_WORD, SEGMENT_LEVEL} segment_kind_t;

  // ports
  logic core_clk;
  logic rst_n;
  logic smp_valid;
  logic smp_sof;
  logic [7:0] smp_data;
  logic [16:0] smp_tag;
  logic [31:0] cfg_sync_word;
  logic [4:0] cfg_sync_len;
  logic [5:0] cfg_dev_gain;
  logic [7:0] cfg_offset_base;
  logic [7:0] cfg_offset_step;
  wire res_valid;
  wire [2:0] res_bin;
  wire [8:0] res_score;
  wire [16:0] res_tag;
  wire [CHAINS-1:0] scan_out;

  correlator dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .smp_valid(smp_valid),
    .smp_sof(smp_sof),
    .smp_data(smp_data),
    .smp_tag(smp_tag),
    .cfg_sync_word(cfg_sync_word),
    .cfg_sync_len(cfg_sync_len),
    .cfg_dev_gain(cfg_dev_gain),
    .cfg_offset_base(cfg_offset_base),
    .cfg_offset_step(cfg_offset_step),
    .res_valid(res_valid),
    .res_bin(res_bin),
    .res_score(res_score),
    .res_tag(res_tag),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in({CHAINS{1'b0}}),
    .scan_out(scan_out)
  );

  // bench state

  typedef struct {
    longint due;
    logic [16:0] tag;
    bit known;
    int bin;
    int score;
  } result_t;

  real period_ns;
  longint cycle;
  event drive_ev;
  event sample_ev;
  int errors;
  int seed;
  int fixed_sync_len;
  longint watchdog_cycles;

  result_t pending[$];
  bit reset_seen;
  int sample_count;
  logic [28:0] held_fields;
  int results;
  int scores_checked;
  int resets;

  bit expect_known;
  int expect_bin;
  int expect_score;
  logic [12:0] tag_address;

  // clock and bench time

  initial begin
    core_clk = 1'b0;
    cycle = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 13.333;
    #(period_ns / 2.0);
    forever begin
      core_clk = 1'b1;
      cycle = cycle + 1;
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
    watchdog_cycles = 200000;
    @(drive_ev);
    while (cycle < watchdog_cycles) @(drive_ev);
    fail($sformatf("watchdog: run still going at cycle %0d", cycle));
    finish_run();
  end

  event too_many_errors;
  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %s (cycle %0d, %0t)", message, cycle, $time);
    if (errors >= 20) -> too_many_errors;
  endfunction

  initial begin
    @(too_many_errors);
    finish_run();
  end

  function automatic void finish_run();
    $display("cycles %0d, results %0d, scores checked %0d, resets in traffic %0d", cycle, results, scores_checked, resets);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endfunction

  // expected scores

  function automatic int sync_length();
    return int'(cfg_sync_len) + 1;
  endfunction

  function automatic int soft_value(input int sample, input int bin);
    int offset;
    int gain;
    int level;
    offset = int'($signed(cfg_offset_base)) + bin * int'($signed(cfg_offset_step));
    gain = int'(cfg_dev_gain);
    level = ((sample - offset) * gain) >>> 4;
    if (level > 7) return 7;
    if (level < -7) return -7;
    return level;
  endfunction

  // A window that holds the whole word at levels high (bit 1) and low (bit 0) adds every tap with
  // the sign of its bit, so each bin scores ones x soft(high) - zeros x soft(low).
  task automatic window_best(input int high, input int low, output int bin, output int score);
    int ones;
    int zeros;
    int bin_score;
    ones = $countones(cfg_sync_word & ~(32'hFFFF_FFFE << cfg_sync_len));
    zeros = sync_length() - ones;
    for (int k = 0; k < BINS; k++) begin
      bin_score = ones * soft_value(high, k) - zeros * soft_value(low, k);
      if (k == 0 || bin_score > score) begin
        score = bin_score;
        bin = k;
      end
    end
  endtask

  // result port monitor

  function automatic void check_outputs();
    result_t expected;
    bit expected_valid;
    int score;
    expected_valid = pending.size() != 0 && pending[0].due == cycle;
    if (expected_valid) expected = pending.pop_front();

    if (res_valid !== expected_valid) begin
      if (expected_valid) fail($sformatf("no result for the sample tagged 0x%05h", expected.tag));
      else fail($sformatf("res_valid is %b with no warm sample %0d cycles before", res_valid, LATENCY));
    end

    if (res_valid !== 1'b1) begin
      if ({res_bin, res_score, res_tag} !== held_fields)
        fail($sformatf("result fields changed while res_valid was low: bin %0d score %0d tag 0x%05h, held %0d %0d 0x%05h",
                       res_bin, $signed(res_score), res_tag, held_fields[28:26], $signed(held_fields[25:17]),
                       held_fields[16:0]));
      return;
    end

    results++;
    score = int'($signed(res_score));
    if (res_bin >= BINS) fail($sformatf("res_bin %0d beyond the %0d bins", res_bin, BINS));
    if (score > 7 * sync_length() || score < -7 * sync_length())
      fail($sformatf("res_score %0d outside +-7 x %0d taps", score, sync_length()));
    if (!expected_valid) return;
    if (res_tag !== expected.tag)
      fail($sformatf("res_tag 0x%05h, the sample's tag is 0x%05h", res_tag, expected.tag));
    if (expected.known) begin
      scores_checked++;
      if (res_bin != expected.bin || score != expected.score)
        fail($sformatf("result bin %0d score %0d for tag 0x%05h, expected bin %0d score %0d", res_bin, score,
                       expected.tag, expected.bin, expected.score));
    end
  endfunction

  always @(sample_ev) begin
    result_t entry;
    if (reset_seen) check_outputs();
    held_fields = {res_bin, res_score, res_tag};

    if (rst_n !== 1'b1) begin
      reset_seen = 1;
      sample_count = 0;
      pending.delete();
    end else if (reset_seen && smp_valid === 1'b1) begin
      sample_count = (smp_sof === 1'b1) ? 1 : sample_count + 1;
      if (sample_count > 8 * int'(cfg_sync_len)) begin
        entry.due = cycle + LATENCY;
        entry.tag = smp_tag;
        entry.known = expect_known;
        entry.bin = expect_bin;
        entry.score = expect_score;
        pending.push_back(entry);
      end
    end
  end

  // stream port

  // Between samples the island's output register carries whatever its queue offers, so data and tag
  // change while smp_valid is low. We drive random values there.
  task automatic idle(input int count);
    repeat (count) begin
      @(drive_ev);
      smp_valid = 1'b0;
      smp_sof = 1'b0;
      smp_data = 8'($urandom);
      smp_tag = 17'($urandom);
      expect_known = 0;
    end
  endtask

  task automatic sample(input bit sof, input int data, input bit known, input int bin, input int score);
    @(drive_ev);
    smp_valid = 1'b1;
    smp_sof = sof;
    smp_data = 8'(data);
    smp_tag = {tag_address, 4'($urandom)};
    tag_address = tag_address + 13'd1;
    expect_known = known;
    expect_bin = bin;
    expect_score = score;
  endtask

  // Samples presented during the reset must be dropped, so traffic goes on while rst_n is low. The first
  // cycle after the reset carries a sample.
  task automatic pulse_reset();
    int length;
    length = $urandom_range(3, 1);
    resets++;
    @(drive_ev);
    rst_n = 1'b0;
    repeat (length) begin
      smp_valid = 1'($urandom);
      smp_sof = smp_valid & 1'($urandom);
      smp_data = 8'($urandom);
      smp_tag = 17'($urandom);
      expect_known = 0;
      @(drive_ev);
    end
    rst_n = 1'b1;
    smp_valid = 1'b1;
    smp_sof = 1'($urandom);
    smp_data = 8'($urandom);
    smp_tag = {tag_address, 4'($urandom)};
    tag_address = tag_address + 13'd1;
  endtask

  // configuration

  // The register block changes configuration only while the search is off, when the island sends nothing.
  // We wait until no result is in flight, change it, and let it settle before the next stream starts.
  task automatic new_setting();
    idle(LATENCY + 4);
    cfg_sync_word = $urandom;
    cfg_sync_len = (fixed_sync_len >= 0) ? 5'(fixed_sync_len) : 5'($urandom_range(31, 15));
    cfg_dev_gain = ($urandom_range(1, 0) == 0) ? 6'($urandom_range(32, 8)) : 6'($urandom);
    cfg_offset_base = 8'($urandom);
    cfg_offset_step = ($urandom_range(3, 0) == 0) ? 8'($urandom) : 8'($urandom_range(31, 0) - 16);
    idle(8);
  endtask

  // A level near one bin's offset leaves that bin unsaturated.
  function automatic int pick_level();
    int bin;
    int offset;
    if ($urandom_range(1, 0) == 0) return int'($urandom_range(255, 0)) - 128;
    bin = $urandom_range(BINS - 1, 0);
    offset = int'($signed(cfg_offset_base)) + bin * int'($signed(cfg_offset_step)) + int'($urandom_range(20, 0)) - 10;
    if (offset > 127) return 127;
    if (offset < -128) return -128;
    return offset;
  endfunction

  // segments

  task automatic segment();
    segment_kind_t kind;
    int length;
    int word_samples;
    int warm_samples;
    int spacing;
    int reset_at;
    int high;
    int low;
    int best_bin;
    int best_score;
    int data;
    bit broken;
    bit known;

    word_samples = 8 * sync_length();
    warm_samples = 8 * int'(cfg_sync_len) + 1;
    case ($urandom_range(5, 0))
      0, 1: kind = SEGMENT_RANDOM;
      2, 3: kind = SEGMENT_WORD;
      default: kind = SEGMENT_LEVEL;
    endcase

    case ($urandom_range(7, 0))
      0: length = warm_samples - 1;
      1: length = warm_samples;
      2: length = word_samples + $urandom_range(400, 200);
      default: length = word_samples + $urandom_range(60, 0);
    endcase
    if (kind != SEGMENT_RANDOM && length < word_samples) length = word_samples;

    high = pick_level();
    low = (kind == SEGMENT_LEVEL) ? high : pick_level();
    window_best(high, low, best_bin, best_score);

    // one cycle a sample, random gaps, or the demodulator's 4 Msps
    case ($urandom_range(7, 0))
      0: spacing = 19;
      1, 2, 3: spacing = 2;
      default: spacing = 1;
    endcase

    reset_at = ($urandom_range(4, 0) == 0) ? int'($urandom_range(length - 1, 0)) : -1;
    broken = 0;
    tag_address = 13'($urandom);

    for (int index = 0; index < length; index++) begin
      if (index == reset_at) begin
        pulse_reset();
        broken = 1;
        continue;
      end

      case (kind)
        SEGMENT_RANDOM: data = int'($urandom_range(255, 0)) - 128;
        SEGMENT_WORD: data = (index >= word_samples) ? int'($urandom_range(255, 0)) - 128
                             : cfg_sync_word[sync_length() - 1 - index / 8] ? high : low;
        default: data = high;
      endcase
      known = !broken && index >= word_samples - 8
              && (kind == SEGMENT_LEVEL || (kind == SEGMENT_WORD && index < word_samples));
      sample(index == 0, data, known, best_bin, best_score);

      if (spacing == 2) idle($urandom_range(1, 0));
      else if (spacing > 1) idle(spacing - 1 - $urandom_range(1, 0));
    end
  endtask

  // main

  initial begin
    errors = 0;
    results = 0;
    scores_checked = 0;
    resets = 0;
    reset_seen = 0;
    sample_count = 0;
    expect_known = 0;
    expect_bin = 0;
    expect_score = 0;
    tag_address = 13'd0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("sync_len=%d", fixed_sync_len)) fixed_sync_len = -1;
    if (fixed_sync_len >= 0 && (fixed_sync_len < 15 || fixed_sync_len > 31)) begin
      fail($sformatf("sync_len %0d outside 15 to 31", fixed_sync_len));
      finish_run();
    end

    rst_n = 1'b0;
    smp_valid = 1'b0;
    smp_sof = 1'b0;
    smp_data = 8'd0;
    smp_tag = 17'd0;
    cfg_sync_word = 32'd0;
    cfg_sync_len = 5'd31;
    cfg_dev_gain = 6'd16;
    cfg_offset_base = 8'd0;
    cfg_offset_step = 8'd0;
    idle(4);
    @(drive_ev);
    rst_n = 1'b1;

    for (int setting = 0; setting < SETTINGS; setting++) begin
      new_setting();
      for (int number = 0; number < SEGMENTS; number++) begin
        segment();
        idle($urandom_range(3, 0) == 0 ? 0 : $urandom_range(12, 1));
      end
    end
    idle(LATENCY + 4);

    if (pending.size() != 0) fail($sformatf("%0d results still expected at the end", pending.size()));
    if (results == 0) fail("no result in the whole run");
    if (scores_checked == 0) fail("no known window was scored");
    finish_run();
  end

endmodule
