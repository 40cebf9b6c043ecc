`timescale 1ns/1ps

module linsang_ceq_tb;

  localparam int STIM_DEPTH = 1 << 18;
  localparam int EXPECT_DEPTH = 1 << 19;
  localparam int EXPECT_FILE_DEPTH = 1 << 18;
  localparam real DRIVE_NS = 1.0;
  localparam real POWER_ON_RESET_NS = 100.0;
  localparam real RESET_FALL_NS = 0.1;
  localparam real FIRST_EDGE_NS = 0.5;
  localparam int RELEASE_HOLDOFF = 8;
  localparam int SETTLE_EDGES = 8;
  localparam int CORE_RELEASE_EDGES = 3;
  localparam int ACK_LIMIT = 1000;
  localparam int QUIET_CYCLES = 400;
  localparam longint DROP_WINDOW = 2048;
  localparam int LOST_LIMIT = 48;
  localparam int FAILURE_LIMIT = 50;
  localparam int TEST_SETTLE = 8;
  localparam int COUNT_MAX = 65535;

  // ports
  logic        clk_core = 1'b0;
  logic        clk_smp = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_smp_n = 1'b1;
  logic        rst_cfg_n = 1'b1;
  logic [23:0] smp_ant0 = '0;
  logic [23:0] smp_ant1 = '0;
  logic        smp_carrier = 1'b0;
  logic        smp_valid = 1'b0;
  logic [9:0]  chip_i;
  logic [9:0]  chip_q;
  logic [1:0]  chip_tag;
  logic        chip_valid;
  logic        chip_ready = 1'b1;
  logic [31:0] pc_data = '0;
  logic [8:0]  pc_addr = '0;
  logic        pc_strobe = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_write = 1'b0;
  logic        cfg_req = 1'b0;
  logic [31:0] cfg_rdata;
  logic        cfg_ack;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [17:0] scan_in = '0;
  logic [17:0] scan_out;

  linsang_ceq dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .clk_smp     (clk_smp),
    .rst_smp_n   (rst_smp_n),
    .clk_cfg     (clk_cfg),
    .rst_cfg_n   (rst_cfg_n),
    .smp_ant0    (smp_ant0),
    .smp_ant1    (smp_ant1),
    .smp_carrier (smp_carrier),
    .smp_valid   (smp_valid),
    .chip_i      (chip_i),
    .chip_q      (chip_q),
    .chip_tag    (chip_tag),
    .chip_valid  (chip_valid),
    .chip_ready  (chip_ready),
    .pc_data     (pc_data),
    .pc_addr     (pc_addr),
    .pc_strobe   (pc_strobe),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_write   (cfg_write),
    .cfg_req     (cfg_req),
    .cfg_rdata   (cfg_rdata),
    .cfg_ack     (cfg_ack),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // protocol checks
  logic armed = 1'b0;
  logic finishing = 1'b0;
  logic finished = 1'b0;
  int   protocol_failures;

  ceq_tb_protocol protocol (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_cfg    (clk_cfg),
    .rst_cfg_n  (rst_cfg_n),
    .armed      (armed),
    .finished   (finished),
    .chip_i     (chip_i),
    .chip_q     (chip_q),
    .chip_tag   (chip_tag),
    .chip_valid (chip_valid),
    .chip_ready (chip_ready),
    .cfg_write  (cfg_write),
    .cfg_req    (cfg_req),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .failures   (protocol_failures)
  );

  // case files
  logic [127:0] stim [0:STIM_DEPTH-1];
  logic [31:0]  expect_file [0:EXPECT_FILE_DEPTH-1];
  logic [31:0]  expect_words [0:EXPECT_DEPTH-1];
  int           clip_prefix [5][EXPECT_DEPTH+1];
  string case_name = "";
  string cases_dir;
  int    stim_length = 0;
  int    epoch_begin [$];
  int    epoch_end [$];

  // clocks
  real core_period = 6.5104;
  real smp_period = 16.276;
  real cfg_period = 26.0417;
  real core_phase = 0.0;
  real smp_phase = 0.0;
  real cfg_phase = 0.0;
  real watchdog_ns = 0.0;
  real power_on_ns = 0.0;

  // run state
  int     failures = 0;
  string  first_failure = "";
  longint core_cycles = 0;
  longint smp_edges = 0;
  longint last_ready_low = -(1 << 30);
  longint holdoff_until = 0;
  longint core_release = 0;
  logic   aligned = 1'b0;
  logic   need_barrier = 1'b1;
  int     pace = 4;
  int     stim_index = 0;

  // register and code queues
  int     reg_queue [$];
  logic   reg_busy = 1'b0;
  logic   cfg_abort = 1'b0;
  int     code_queue [$];
  longint code_target [$];
  int     reads_checked = 0;
  int     writes_done = 0;
  int     transfers_aborted = 0;
  int     cfg_resets = 0;

  // accesses and code writes placed against a reset
  localparam int INIT_CYCLES = 64;
  logic   code_hold = 1'b0;
  int     cross_index = -1;
  logic   cross_early = 1'b0;
  logic   cross_fallen = 1'b0;
  logic   cross_core = 1'b0;
  real    cross_fall_ns = 0.0;
  real    cross_request_ns = -1.0;
  real    cross_release_ns = -1.0;
  real    request_rise_ns = 0.0;
  real    ack_rise_ns = 0.0;

  // first access after a timed rst_cfg_n release, in clk_cfg cycles, per test_mode level
  longint cfg_edges = 0;
  longint cfg_release_edge = 0;
  logic   release_timed = 1'b0;
  logic   release_test = 1'b0;
  int     first_access_func = -1;
  int     first_access_test = -1;

  // chip checker
  int          epoch = 0;
  int          expect_index = 0;
  int          good_entries = 0;
  int          entry_slot = 0;
  longint      chip_done_edge = 0;
  int          frame_fill = 0;
  logic [21:0] frame_words [4];
  longint      accepted_chips = 0;
  int          matched_frames = 0;
  int          drops = 0;
  int          epoch_drops = 0;
  int          clear_base = 0;
  logic        clear_exact = 1'b1;
  int          pending_value [$];
  int          pending_low [$];
  int          pending_limit [$];
  int          pending_word [$];
  int          lost_at_reset = 0;

  // saturation counts
  // expected chips below clip_clear_low were counted before the last clear and those from
  // clip_clear_high on after it, because the bench cannot see the cycle of the clear
  int          clip_clear_low [4];
  int          clip_clear_high [4];
  int          clip_last [4];
  logic        clip_unknown [4];
  int          clip_reads = 0;
  int          repeat_left = -1;

  // CLIP_SEEN bits, bounded by the same chips as the counts, since their last W1C clear
  int          seen_clear_low [4];
  int          seen_clear_high [4];
  logic        seen_last [4];
  logic        seen_unknown [4];
  int          seen_reads = 0;

  // ready pattern
  // a strict pattern cannot fill the output FIFO, so every frame must come out
  longint ready_low = 0;
  longint ready_high = 0;
  longint ready_count = 0;
  logic   ready_strict = 1'b0;

  // figures
  logic   window_open = 1'b0;
  longint window_start_cycle = 0;
  longint window_start_chips = 0;
  longint window_cycles = 0;
  longint window_chips = 0;
  int     latency_max = 0;

  task automatic fail(input string text);
    failures++;
    if (first_failure == "")
      first_failure = text;
    if (failures <= 30 && !finished)
      $display("BENCH ERROR case %s at %0t: %s", case_name, $realtime, text);
    if (failures >= FAILURE_LIMIT && !finishing)
      stop_request = 1'b1;
  endtask

  // A run with too many failures is stopped by a process of its own, so that fail takes no
  // time. The simulator's coverage build cannot compile fail as a coroutine.
  logic stop_request = 1'b0;

  initial begin
    wait (stop_request);
    finish_run();
  end

  task automatic note(input string text);
    if (!finished)
      $display("BENCH NOTE case %s at %0t: %s", case_name, $realtime, text);
  endtask

  task automatic finish_run();
    int total;
    if (finishing) begin
      forever #1000.0;
    end
    finishing = 1'b1;
    resolve_drop_reads(1'b1);

    if (window_cycles > 0)
      $display("FIGURE chips_per_kcycle %.2f", 1000.0 * window_chips / window_cycles);
    else if (case_name == "workload" && stim_length > 0)
      fail("no figure window closed, chips_per_kcycle not measured");
    if (latency_max > 0)
      $display("FIGURE weight_latency_chips %0d", latency_max);
    else if (case_name == "workload" && stim_length > 0)
      fail("no LAST_SWAP read showed a weight swap, weight_latency_chips not measured");
    if (first_access_test >= 0) begin
      if (first_access_func < 0)
        fail("a timed rst_cfg_n release in test mode has no functional-mode release to compare with");
      else if (first_access_test >= first_access_func)
        fail($sformatf("first access after rst_cfg_n took %0d clk_cfg cycles in test mode and %0d in functional mode; the bypassed synchronizer must make it shorter",
                       first_access_test, first_access_func));
    end
    if (release_timed)
      fail("no access acknowledged after the last timed rst_cfg_n release");
    finished = 1'b1;

    $display("BENCH SUMMARY case %s: %0d chips accepted, %0d frames matched, %0d frames dropped, %0d chips lost at core resets, %0d register reads checked (%0d CLIP_COUNT and %0d CLIP_SEEN bits against the chips), %0d writes, %0d transfers ended by rst_cfg_n",
             case_name, accepted_chips, matched_frames, drops, lost_at_reset, reads_checked, clip_reads, seen_reads, writes_done, transfers_aborted);
    total = failures + protocol_failures;
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      if (first_failure == "")
        first_failure = "protocol assertion, see the first BENCH ERROR line";
      $display("case %s failed with %0d errors (%0d protocol), first: %s", case_name, total, protocol_failures, first_failure);
      $display("BENCH FAIL");
    end
    $finish;
    forever #1000.0;
  endtask

  function automatic string chip_text(input logic [21:0] word);
    return $sformatf("tag %0d i %0d q %0d", word[21:20], $signed(word[19:10]), $signed(word[9:0]));
  endfunction

  function automatic logic [21:0] expect_chip(input int index);
    logic [31:0] word;
    word = expect_words[index];
    return {word[25:24], word[19:10], word[9:0]};
  endfunction

  // chips computed in test mode, or from tap lines loaded in it, are matched on the tag alone
  function automatic logic chip_matches(input int index, input logic [21:0] word);
    if (expect_words[index][27])
      return expect_chip(index) >> 20 == word >> 20;
    return expect_chip(index) == word;
  endfunction

  // case loading
  task automatic load_case();
    string path;
    logic [3:0] kind;
    int i;

    foreach (stim[k])
      stim[k] = '0;
    foreach (expect_file[k])
      expect_file[k] = '0;
    foreach (expect_words[k])
      expect_words[k] = '0;
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";
    path = {cases_dir, "/", case_name, "/stim.hex"};
    $readmemh(path, stim);
    path = {cases_dir, "/", case_name, "/expect.hex"};
    $readmemh(path, expect_file);
    expand_expect();

    if (stim[0] == '0) begin
      fail($sformatf("%s/%s/stim.hex is missing or empty", cases_dir, case_name));
      finish_run();
    end
    if (expect_words[0] == '0) begin
      fail($sformatf("%s/%s/expect.hex is missing or empty", cases_dir, case_name));
      finish_run();
    end

    stim_length = -1;
    for (i = 0; i < STIM_DEPTH; i++) begin
      kind = stim[i][127:124];
      if (kind == 4'd15) begin
        stim_length = i + 1;
        break;
      end
      if (!(kind inside {[4'd1:4'd12]})) begin
        fail($sformatf("stimulus word %0d of tests/cases/%s/stim.hex is not an event (%h)", i, case_name, stim[i]));
        finish_run();
      end
    end
    if (stim_length < 0) begin
      fail($sformatf("tests/cases/%s/stim.hex has no end event", case_name));
      finish_run();
    end

    epoch_begin.push_back(0);
    for (i = 0; i < EXPECT_DEPTH; i++) begin
      kind = expect_words[i][31:28];
      if (kind == 4'd1)
        continue;
      if (kind == 4'd5) begin
        epoch_end.push_back(i);
        epoch_begin.push_back(i + 1);
        continue;
      end
      if (kind == 4'd15) begin
        epoch_end.push_back(i);
        break;
      end
      fail($sformatf("expected word %0d of tests/cases/%s/expect.hex is not a chip, marker or end (%h)", i, case_name, expect_words[i]));
      finish_run();
    end
    if (epoch_end.size() != epoch_begin.size()) begin
      fail($sformatf("tests/cases/%s/expect.hex has no end word", case_name));
      finish_run();
    end
    for (i = 0; i < epoch_end.size(); i++) begin
      if ((epoch_end[i] - epoch_begin[i]) % 4 != 0) begin
        fail($sformatf("expect.hex interval %0d holds %0d chips, not whole frames", i, epoch_end[i] - epoch_begin[i]));
        finish_run();
      end
    end

    // saturated chips of each carrier-stream, and chips matched on the tag alone, before each index
    for (int c = 0; c < 5; c++)
      clip_prefix[c][0] = 0;
    for (i = 0; i <= epoch_end[epoch_end.size() - 1]; i++) begin
      for (int c = 0; c < 5; c++)
        clip_prefix[c][i + 1] = clip_prefix[c][i];
      if (expect_words[i][31:28] == 4'd1) begin
        if (expect_words[i][27])
          clip_prefix[4][i + 1]++;
        else if (expect_words[i][26])
          clip_prefix[expect_words[i][25:24]][i + 1]++;
      end
    end
    clip_restart();
  endtask

  // a repeat word stands for more copies of the frame before it
  task automatic expand_expect();
    int n;
    logic [31:0] word;
    n = 0;
    for (int i = 0; i < EXPECT_FILE_DEPTH; i++) begin
      word = expect_file[i];
      if (word[31:28] == 4'd2) begin
        if (n < 4 || expect_words[n - 1][31:28] != 4'd1 || expect_words[n - 4][31:28] != 4'd1
            || n + 4 * longint'(word[23:0]) > EXPECT_DEPTH) begin
          fail($sformatf("repeat word %0d of tests/cases/%s/expect.hex follows no frame or overflows %0d words",
                         i, case_name, EXPECT_DEPTH));
          finish_run();
        end
        for (int k = 0; k < word[23:0]; k++) begin
          for (int c = 0; c < 4; c++)
            expect_words[n + c] = expect_words[n + c - 4];
          n += 4;
        end
        continue;
      end
      if (n >= EXPECT_DEPTH) begin
        fail($sformatf("tests/cases/%s/expect.hex expands past %0d words", case_name, EXPECT_DEPTH));
        finish_run();
      end
      expect_words[n] = word;
      n++;
      if (word[31:28] == 4'd15)
        break;
    end
  endtask

  // watchdog from the case length
  task automatic plan_watchdog();
    real estimate;
    int step;
    logic [127:0] word;
    estimate = POWER_ON_RESET_NS + RELEASE_HOLDOFF * smp_period;
    step = 4;
    for (int i = 0; i < stim_length; i++) begin
      word = stim[i];
      case (word[127:124])
        4'd1: estimate += step * smp_period;
        4'd2, 4'd3: estimate += 300.0;
        4'd5: estimate += word[95:64] + RELEASE_HOLDOFF * smp_period + 1000.0;
        4'd6: step = word[123:96];
        4'd7: estimate += word[123:96] * smp_period;
        4'd12: estimate += real'(word[123:96]) * word[95:64] * step * smp_period;
        4'd8, 4'd15: estimate += 5000.0 + QUIET_CYCLES * core_period;
        4'd11: estimate += 1000.0;
        default: ;
      endcase
    end
    watchdog_ns = 1.5 * estimate + 20000.0;
  endtask

  // clock generators on absolute edge times
  task automatic run_clocks();
    fork
      begin
        longint k = 0;
        #(core_phase);
        forever begin
          clk_core = ~clk_core;
          k++;
          #(core_phase + k * core_period / 2.0 - $realtime);
        end
      end
      begin
        longint k = 0;
        #(smp_phase);
        forever begin
          clk_smp = ~clk_smp;
          k++;
          #(smp_phase + k * smp_period / 2.0 - $realtime);
        end
      end
      begin
        longint k = 0;
        #(cfg_phase);
        forever begin
          clk_cfg = ~clk_cfg;
          k++;
          #(cfg_phase + k * cfg_period / 2.0 - $realtime);
        end
      end
    join_none
  endtask

  always @(posedge clk_smp)
    smp_edges++;

  always @(posedge clk_cfg)
    cfg_edges++;

  // output monitor
  always @(posedge clk_core) begin
    core_cycles++;
    if (!chip_ready && !ready_strict)
      last_ready_low = core_cycles;
    if (armed && rst_core_n && chip_valid && chip_ready)
      take_chip({chip_tag, chip_i, chip_q});
  end

  function automatic logic drops_allowed();
    return core_cycles - last_ready_low < DROP_WINDOW;
  endfunction

  function automatic logic frame_matches(input int index);
    for (int c = 0; c < 4; c++) begin
      if (!chip_matches(index + c, frame_words[c]))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic take_chip(input logic [21:0] word);
    accepted_chips++;
    frame_words[frame_fill] = word;
    frame_fill++;
    if (frame_fill == 4) begin
      frame_fill = 0;
      check_frame();
    end
  endtask

  task automatic check_frame();
    int limit;
    int frame;
    limit = epoch_end[epoch];
    frame = (expect_index - epoch_begin[epoch]) / 4;
    if (expect_index + 4 > limit) begin
      fail($sformatf("frame received after the last expected frame %0d of reset interval %0d: %s, %s, %s, %s",
                     frame - 1, epoch, chip_text(frame_words[0]), chip_text(frame_words[1]),
                     chip_text(frame_words[2]), chip_text(frame_words[3])));
      return;
    end
    if (frame_matches(expect_index)) begin
      expect_index += 4;
      matched_frames++;
      resolve_drop_reads(1'b0);
      return;
    end

    // whole-frame drops only follow back-pressure
    if (drops_allowed()) begin
      for (int p = expect_index + 4; p + 4 <= limit; p += 4) begin
        if (frame_matches(p)) begin
          drops += (p - expect_index) / 4;
          epoch_drops += (p - expect_index) / 4;
          expect_index = p + 4;
          matched_frames++;
          resolve_drop_reads(1'b0);
          return;
        end
      end
    end

    for (int c = 0; c < 4; c++) begin
      if (!chip_matches(expect_index + c, frame_words[c]))
        fail($sformatf("frame %0d (reset interval %0d) cs %0d: expected %s, got %s",
                       frame, epoch, c, chip_text(expect_chip(expect_index + c)), chip_text(frame_words[c])));
    end
    expect_index += 4;
  endtask

  // core reset: resynchronize at the next marker
  task automatic core_reset_resync();
    int lost;
    for (int c = 0; c < frame_fill; c++) begin
      if (expect_index + c >= epoch_end[epoch])
        fail($sformatf("chip received after the last expected frame of reset interval %0d: %s", epoch, chip_text(frame_words[c])));
      else if (!chip_matches(expect_index + c, frame_words[c]))
        fail($sformatf("frame %0d cs %0d before core reset: expected %s, got %s",
                       (expect_index - epoch_begin[epoch]) / 4, c, chip_text(expect_chip(expect_index + c)), chip_text(frame_words[c])));
    end
    if (expect_index + frame_fill <= epoch_end[epoch])
      expect_index += frame_fill;
    frame_fill = 0;
    lost = epoch_end[epoch] - expect_index;
    if (epoch + 1 >= epoch_begin.size()) begin
      fail("core reset applied but expect.hex has no reset marker left");
      return;
    end
    if (lost > LOST_LIMIT && !drops_allowed())
      fail($sformatf("%0d expected chips still missing when rst_core_n fell, at most %0d can be in flight", lost, LOST_LIMIT));
    if (lost > 0)
      note($sformatf("core reset: %0d expected chips of reset interval %0d not received (in flight)", lost, epoch));
    lost_at_reset += lost;
    resolve_drop_reads(1'b1);
    epoch++;
    expect_index = epoch_begin[epoch];
    good_entries = 0;
    epoch_drops = 0;
    clear_base = 0;
    clear_exact = 1'b1;
    clip_restart();
  endtask

  // rst_core_n sets every count and CLIP_SEEN bit to 0
  function automatic void clip_restart();
    for (int c = 0; c < 4; c++) begin
      clip_clear_low[c] = epoch_begin[epoch];
      clip_clear_high[c] = epoch_begin[epoch];
      clip_last[c] = 0;
      clip_unknown[c] = 1'b0;
      seen_clear_low[c] = epoch_begin[epoch];
      seen_clear_high[c] = epoch_begin[epoch];
      seen_last[c] = 1'b0;
      seen_unknown[c] = 1'b0;
    end
  endfunction

  function automatic int clip_between(input int cs, input int from, input int to);
    int count;
    count = clip_prefix[cs][to] - clip_prefix[cs][from];
    if (count < 0)
      return 0;
    return count > COUNT_MAX ? COUNT_MAX : count;
  endfunction

  // a read returns the count at one core edge between cfg_req and cfg_ack: at least the saturated
  // chips already seen at the port or skipped as dropped, at most those of every chip whose entries
  // were offered by cfg_ack, less the chips that may have come before the last clear
  task automatic check_clip_read(input int cs, input int value, input int seen, input int offered, input int index);
    int low;
    int high;
    if (clip_unknown[cs]) begin
      note($sformatf("CLIP_COUNT %0d not compared, its last clear was ended by rst_cfg_n", cs));
      return;
    end
    if (clip_prefix[4][offered] != clip_prefix[4][clip_clear_low[cs]]) begin
      note($sformatf("CLIP_COUNT %0d not compared, chips since its last clear are matched on the tag alone", cs));
      return;
    end
    low = clip_between(cs, clip_clear_high[cs], seen);
    high = clip_between(cs, clip_clear_low[cs], offered);
    clip_reads++;
    if (value < low || value > high)
      fail($sformatf("CLIP_COUNT %0d read (stimulus word %0d) gave %0d, the chips allow %0d to %0d",
                     cs, index, value, low, high));
    if (value < clip_last[cs])
      fail($sformatf("CLIP_COUNT %0d read (stimulus word %0d) gave %0d, below the %0d read before it without a clear",
                     cs, index, value, clip_last[cs]));
    clip_last[cs] = value;
  endtask

  // a CLIP_SEEN bit read 1 needs a saturated chip of its own carrier-stream offered since its last
  // clear was requested, and must read 1 once such a chip offered after that clear was acknowledged
  // has come out; once read 1 it stays 1 until the next clear
  task automatic check_seen_read(input logic [3:0] bits, input int seen, input int offered, input int index);
    logic must;
    logic may;
    for (int cs = 0; cs < 4; cs++) begin
      if (seen_unknown[cs]) begin
        note($sformatf("CLIP_SEEN %0d not compared, its last clear was ended by rst_cfg_n", cs));
        continue;
      end
      if (clip_prefix[4][offered] != clip_prefix[4][seen_clear_low[cs]]) begin
        note($sformatf("CLIP_SEEN %0d not compared, chips since its last clear are matched on the tag alone", cs));
        continue;
      end
      must = clip_prefix[cs][seen] > clip_prefix[cs][seen_clear_high[cs]];
      may = clip_prefix[cs][offered] > clip_prefix[cs][seen_clear_low[cs]];
      seen_reads++;
      if (bits[cs] && !may)
        fail($sformatf("STATUS read (stimulus word %0d) gave CLIP_SEEN %0d set, with no saturated chip of carrier-stream %0d offered since its last clear",
                       index, cs, cs));
      if (!bits[cs] && must)
        fail($sformatf("STATUS read (stimulus word %0d) gave CLIP_SEEN %0d clear, after %0d saturated chips of carrier-stream %0d came out following its last clear",
                       index, cs, clip_prefix[cs][seen] - clip_prefix[cs][seen_clear_high[cs]], cs));
      if (!bits[cs] && seen_last[cs])
        fail($sformatf("STATUS read (stimulus word %0d) gave CLIP_SEEN %0d clear, after a read of 1 without a clear", index, cs));
      seen_last[cs] = bits[cs];
    end
  endtask

  // DROP_COUNT against the frames seen missing: a read counts the drops of every frame before it,
  // which the output shows only once the frames started before the read have come out
  function automatic int saturate_count(input int count);
    return count > 65535 ? 65535 : count;
  endfunction

  task automatic resolve_drop_reads(input logic force_all);
    int high;
    while (pending_value.size() > 0 && (force_all || expect_index >= pending_limit[0])) begin
      high = epoch_drops - clear_base;
      if (expect_index < pending_limit[0])
        high += (pending_limit[0] - expect_index) / 4;
      if (pending_value[0] < saturate_count(pending_low[0]) || pending_value[0] > saturate_count(high))
        fail($sformatf("DROP_COUNT read (stimulus word %0d) gave %0d, the output stream shows %0d to %0d dropped frames",
                       pending_word[0], pending_value[0], pending_low[0], high));
      pending_value.delete(0);
      pending_low.delete(0);
      pending_limit.delete(0);
      pending_word.delete(0);
    end
  endtask

  // drain and final check
  task automatic drain(input logic final_drain);
    int implied;
    int target;
    int quiet;
    int missing;

    while (reg_queue.size() != 0 || reg_busy || code_queue.size() != 0 || pc_strobe)
      @(posedge clk_core);

    implied = epoch_begin[epoch] + 4 * (good_entries / 4);
    target = implied;
    if (implied > epoch_end[epoch]) begin
      fail($sformatf("stimulus gives %0d chips in reset interval %0d, expect.hex lists %0d",
                     good_entries / 4, epoch, (epoch_end[epoch] - epoch_begin[epoch]) / 4));
      target = epoch_end[epoch];
    end
    if (final_drain) begin
      if (epoch != epoch_begin.size() - 1)
        fail($sformatf("expect.hex holds %0d reset intervals, the stimulus reached %0d", epoch_begin.size(), epoch + 1));
      if (implied < epoch_end[epoch])
        fail($sformatf("expect.hex lists %0d chips in reset interval %0d, the stimulus gives %0d",
                       (epoch_end[epoch] - epoch_begin[epoch]) / 4, epoch, good_entries / 4));
      target = epoch_end[epoch];
    end

    quiet = 0;
    while (expect_index < target && quiet < QUIET_CYCLES) begin
      @(posedge clk_core);
      if (chip_valid)
        quiet = 0;
      else
        quiet++;
    end

    if (expect_index < target) begin
      missing = target - expect_index;
      if (frame_fill == 0 && drops_allowed()) begin
        drops += missing / 4;
        epoch_drops += missing / 4;
        note($sformatf("%0d frames dropped at the end of the output stream", missing / 4));
      end else begin
        fail($sformatf("%0d expected chips of reset interval %0d not received (%0d of a frame pending), next expected frame %0d: %s",
                       missing, epoch, frame_fill, (expect_index - epoch_begin[epoch]) / 4, chip_text(expect_chip(expect_index))));
        frame_fill = 0;
      end
      expect_index = target;
    end
    resolve_drop_reads(1'b0);
  endtask

  // register master on clk_cfg
  always @(negedge rst_cfg_n) begin
    if (cfg_req)
      cfg_abort = 1'b1;
    cfg_req = 1'b0;
  end

  task automatic register_access(input int index);
    logic [127:0] word;
    logic         write;
    logic [15:0]  addr;
    logic [31:0]  data;
    logic [31:0]  mask;
    logic [31:0]  rdata;
    logic         started;
    int           cycles;
    string        access;
    int           req_epoch;
    int           req_seen;
    int           offered;
    int           cs;
    int           ack_bound;
    longint       req_cycle;

    word = stim[index];
    write = (word[127:124] == 4'd2);
    addr = word[111:96];
    data = word[95:64];
    mask = word[63:32];
    ack_bound = int'(word[31:0]);
    if (write)
      access = "write";
    else
      access = "read";

    // issue once the register port is out of reset
    started = 1'b0;
    while (!started) begin
      if (!rst_cfg_n)
        @(posedge rst_cfg_n);
      @(posedge clk_cfg);
      #(DRIVE_NS);
      cfg_addr = addr;
      cfg_wdata = write ? data : 32'd0;
      cfg_write = write;
      #(cfg_period / 2.0 - DRIVE_NS);
      if (rst_cfg_n) begin
        cfg_abort = 1'b0;
        cfg_req = 1'b1;
        started = 1'b1;
      end
    end
    req_epoch = epoch;
    req_seen = expect_index;
    req_cycle = core_cycles;
    cs = int'(addr[1:0]);

    cycles = 0;
    forever begin
      @(posedge clk_cfg);
      if (cfg_abort || !rst_cfg_n)
        break;
      if (cfg_ack) begin
        if (release_timed)
          first_access_done();
        if (ack_bound > 0)
          note($sformatf("%s of address 0x%02h acknowledged %0d clk_core cycles after cfg_req (bound %0d)",
                         access, addr, core_cycles - req_cycle, ack_bound));
        break;
      end
      if (ack_bound > 0 && core_cycles - req_cycle > ack_bound) begin
        fail($sformatf("no cfg_ack within %0d clk_core cycles for %s of address 0x%02h (stimulus word %0d)",
                       ack_bound, access, addr, index));
        finish_run();
      end
      cycles++;
      if (cycles >= ACK_LIMIT) begin
        fail($sformatf("no cfg_ack within %0d clk_cfg cycles for %s of address 0x%02h (stimulus word %0d)",
                       ACK_LIMIT, access, addr, index));
        finish_run();
      end
    end
    if (cfg_abort || !rst_cfg_n) begin
      transfers_aborted++;
      note($sformatf("%s of address 0x%02h ended by rst_cfg_n", access, addr));
      cfg_abort = 1'b0;
      if (write && addr >= 16'h0018 && addr <= 16'h001B)
        clip_unknown[cs] = 1'b1;
      if (write && addr == 16'h0002) begin
        for (int c = 0; c < 4; c++)
          if (data[8 + c])
            seen_unknown[c] = 1'b1;
      end
      return;
    end
    rdata = cfg_rdata;
    if (index == cross_index)
      check_cross_ack(addr);

    // an access held across rst_core_n is made after it
    if (req_epoch != epoch)
      req_seen = epoch_begin[epoch];
    offered = epoch_begin[epoch] + 4 * (good_entries / 4);
    if (offered > epoch_end[epoch])
      offered = epoch_end[epoch];

    #(DRIVE_NS);
    cfg_req = 1'b0;
    cycles = 0;
    forever begin
      @(posedge clk_cfg);
      if (!rst_cfg_n || !cfg_ack)
        break;
      cycles++;
      if (cycles >= ACK_LIMIT) begin
        fail($sformatf("cfg_ack stayed high for %0d clk_cfg cycles after cfg_req fell (address 0x%02h)", ACK_LIMIT, addr));
        finish_run();
      end
    end

    if (write) begin
      writes_done++;
      if (addr == 16'h0003) begin
        resolve_drop_reads(1'b1);
        clear_base = epoch_drops;
        clear_exact = !drops_allowed();
      end
      if (addr >= 16'h0018 && addr <= 16'h001B) begin
        clip_clear_low[cs] = req_seen;
        clip_clear_high[cs] = offered;
        clip_last[cs] = 0;
        clip_unknown[cs] = 1'b0;
      end
      if (addr == 16'h0002) begin
        for (int c = 0; c < 4; c++) begin
          if (data[8 + c]) begin
            seen_clear_low[c] = req_seen;
            seen_clear_high[c] = offered;
            seen_last[c] = 1'b0;
            seen_unknown[c] = 1'b0;
          end
        end
      end
      return;
    end

    reads_checked++;
    if (word[112] && cross_early)
      data = word[31:0];
    if (((rdata ^ data) & mask) != 32'd0)
      fail($sformatf("read of address 0x%02h (stimulus word %0d): expected 0x%08h under mask 0x%08h, got 0x%08h",
                     addr, index, data, mask, rdata));
    if (addr == 16'h0003) begin
      if (clear_exact) begin
        pending_value.push_back(int'(rdata[15:0]));
        pending_low.push_back(epoch_drops - clear_base);
        pending_limit.push_back(epoch_begin[epoch] + 4 * (good_entries / 4));
        pending_word.push_back(index);
        resolve_drop_reads(1'b0);
      end else begin
        note("DROP_COUNT not compared, it was cleared while frames could be dropped");
      end
    end
    if (addr >= 16'h0018 && addr <= 16'h001B)
      check_clip_read(cs, int'(rdata[15:0]), req_seen, offered, index);
    if (addr == 16'h0002)
      check_seen_read(rdata[11:8], req_seen, offered, index);
    if (addr == 16'h000C && rdata[23:0] != 24'd0) begin
      if (rdata[7:0] + 1 > latency_max)
        latency_max = rdata[7:0] + 1;
    end
  endtask

  task automatic first_access_done();
    int cycles;
    cycles = int'(cfg_edges - cfg_release_edge);
    release_timed = 1'b0;
    note($sformatf("first access after rst_cfg_n acknowledged at clk_cfg edge %0d after the release (test_mode %b)",
                   cycles, release_test));
    if (release_test)
      first_access_test = cycles;
    else
      first_access_func = cycles;
  endtask

  task automatic register_thread();
    forever begin
      while (reg_queue.size() == 0)
        @(posedge clk_cfg);
      reg_busy = 1'b1;
      register_access(reg_queue[0]);
      reg_queue.delete(0);
      reg_busy = 1'b0;
    end
  endtask

  // pilot code writer on clk_core
  // writes wait out rst_core_n and its two-edge release, during which the port ignores pc_strobe
  task automatic code_thread();
    int pick;
    logic [127:0] word;
    forever begin
      @(posedge clk_core);
      #(DRIVE_NS);
      if (code_hold)
        continue;
      pc_strobe = 1'b0;
      if (!rst_core_n || core_cycles < core_release + CORE_RELEASE_EDGES)
        continue;
      pick = -1;
      for (int i = 0; i < code_target.size(); i++) begin
        if (code_target[i] <= core_cycles && (pick < 0 || code_target[i] < code_target[pick]))
          pick = i;
      end
      if (pick >= 0) begin
        word = stim[code_queue[pick]];
        pc_addr = word[104:96];
        pc_data = word[95:64];
        pc_strobe = 1'b1;
        code_queue.delete(pick);
        code_target.delete(pick);
      end
    end
  endtask

  // chip_ready pattern
  task automatic ready_thread();
    forever begin
      @(posedge clk_core);
      #(DRIVE_NS);
      if (ready_low == 0) begin
        chip_ready = 1'b1;
      end else begin
        chip_ready = (ready_count % (ready_low + ready_high)) >= ready_low;
        ready_count++;
      end
    end
  endtask

  // sample port steps
  task automatic smp_step();
    @(posedge clk_smp);
    #(DRIVE_NS);
    smp_valid = 1'b0;
    aligned = 1'b1;
  endtask

  task automatic barrier();
    while (reg_queue.size() != 0 || reg_busy || code_queue.size() != 0 || pc_strobe)
      smp_step();
  endtask

  task automatic apply_reset(input logic core, input logic smp, input logic cfg, input real low_ns, input logic timed,
                             input logic offer, input logic [3:0] place, input logic [31:0] place_word);
    if (low_ns < 100.0)
      fail($sformatf("reset event with %0.1f ns low time, below the 100 ns minimum", low_ns));

    // let the last whole chip reach its ring before the sample path is flushed, because the
    // chip count runs on across rst_smp_n and only partial chips are flagged discard
    if (core || smp) begin
      while (smp_edges < chip_done_edge + SETTLE_EDGES)
        smp_step();
    end

    // an access still queued here would cross the reset, which only a placed reset may do
    if ((core || smp) && !place[0] && !place[1] && (reg_queue.size() != 0 || reg_busy))
      fail($sformatf("%0d register accesses from stimulus word %0d on still queued at a core or sample reset",
                     reg_queue.size(), reg_queue.size() != 0 ? reg_queue[0] : -1));

    // let a register transfer queued just ahead of rst_cfg_n start first, so that the reset
    // lands inside it, at the first, second or third clk_cfg edge after cfg_req rises in turn
    if (cfg && reg_queue.size() != 0) begin
      for (int k = 0; k < 50 && !cfg_req && reg_queue.size() != 0; k++)
        @(posedge clk_cfg);
      repeat (cfg_resets % 3)
        @(posedge clk_cfg);
      #(DRIVE_NS);
    end
    if (cfg)
      cfg_resets++;
    place_before_fall(place, place_word);

    if (core)
      rst_core_n = 1'b0;
    if (smp)
      rst_smp_n = 1'b0;
    if (cfg)
      rst_cfg_n = 1'b0;
    if (core || smp)
      entry_slot = 0;
    if (core)
      core_reset_resync();

    // an offered entry is held on the sample port while the reset is low and up to the first
    // clk_smp edge after the release, and the case's next entries follow at once; the
    // specification drops every entry up to the second edge after the release
    if (offer) begin
      smp_carrier = 1'b0;
      smp_ant1 = 24'($urandom);
      smp_ant0 = 24'($urandom);
      smp_valid = 1'b1;
    end
    if (place[1])
      place_release(low_ns, place_word);
    else
      #(low_ns);
    if (place[3]) begin
      code_hold = 1'b1;
      @(posedge clk_core);
      #(real'(place_word[31:16]) / 1000.0);
    end

    // a timed release lands DRIVE_NS after a clk_cfg edge, so that the first access after it
    // can be compared in clk_cfg cycles between test_mode levels
    if (timed) begin
      @(posedge clk_cfg);
      #(DRIVE_NS);
      cfg_release_edge = cfg_edges;
      release_timed = 1'b1;
      release_test = test_mode;
    end
    rst_core_n = 1'b1;
    rst_smp_n = 1'b1;
    rst_cfg_n = 1'b1;
    holdoff_until = offer ? smp_edges : smp_edges + RELEASE_HOLDOFF;
    if (core)
      core_release = core_cycles;
    if (place[0] || place[1])
      cross_release_ns = $realtime;
    need_barrier = !offer;
    aligned = 1'b0;
    if (place[3])
      code_after_release();
  endtask

  // accesses and code writes placed against a reset
  always @(posedge cfg_req)
    request_rise_ns = $realtime;

  always @(posedge cfg_ack) begin
    ack_rise_ns = $realtime;
    if (armed && !rst_core_n)
      fail("cfg_ack rose while rst_core_n is low");
  end

  task automatic drive_code(input logic [127:0] word);
    pc_addr = word[104:96];
    pc_data = word[95:64];
    pc_strobe = 1'b1;
  endtask

  // the access or code write that follows the reset event is taken here, with the register
  // port or the code port idle
  task automatic place_before_fall(input logic [3:0] place, input logic [31:0] word);
    real phase;
    if (place[0] || place[1]) begin
      while (reg_queue.size() != 0 || reg_busy)
        @(posedge clk_cfg);
      stim_index++;
      cross_index = stim_index;
      cross_early = 1'b0;
      cross_fallen = 1'b0;
      cross_core = place[0];
      cross_request_ns = -1.0;
      cross_release_ns = -1.0;
    end

    // rst_core_n falls the given time after the request rises, which comes after the
    // initialization that follows the last core reset
    if (place[0]) begin
      while (core_cycles < core_release + CORE_RELEASE_EDGES + INIT_CYCLES)
        @(posedge clk_core);
      @(posedge clk_cfg);
      #(DRIVE_NS);
      reg_queue.push_back(stim_index);
      @(posedge cfg_req);
      #(real'(word) / 1000.0);
      cross_fallen = 1'b1;
      cross_fall_ns = $realtime;
    end

    // the strobe is sampled at the last edge before the fall, which comes after the edges that
    // the port ignores after the last core reset
    if (place[2]) begin
      stim_index++;
      while (code_queue.size() != 0 || pc_strobe || core_cycles < core_release + CORE_RELEASE_EDGES)
        @(posedge clk_core);
      code_hold = 1'b1;
      @(posedge clk_core);
      #(DRIVE_NS);
      drive_code(stim[stim_index]);
      @(posedge clk_core);
      phase = real'(word[15:0]) / 1000.0;
      if (phase > core_period)
        fail($sformatf("code write placed %.3f ns after its edge, beyond the next edge", phase));
      if (phase > DRIVE_NS) begin
        #(DRIVE_NS);
        pc_strobe = 1'b0;
        #(phase - DRIVE_NS);
      end else begin
        #(phase);
        pc_strobe = 1'b0;
      end
      code_hold = 1'b0;
    end
  endtask

  // The request of the access rises the given time before the release (after it for a negative
  // time), and the release comes no sooner than low_ns after the fall. The register thread raises
  // a request two and a half clk_cfg periods after the edge before it is queued.
  task automatic place_release(input real low_ns, input logic [31:0] word);
    real lead;
    real fall_ns;
    lead = real'($signed(word)) / 1000.0;
    fall_ns = $realtime;
    forever begin
      @(posedge clk_cfg);
      if ($realtime + 2.5 * cfg_period + lead >= fall_ns + low_ns)
        break;
    end
    #(DRIVE_NS);
    cross_request_ns = $realtime - DRIVE_NS + 2.5 * cfg_period;
    reg_queue.push_back(cross_index);
    #(cross_request_ns + lead - $realtime);
  endtask

  // code writes sampled at the clk_core edges after the release that their events give
  task automatic code_after_release();
    int edge_number;
    edge_number = 1;
    while (stim[stim_index + 1][127:124] == 4'd4 && stim[stim_index + 1][33:32] != 2'd0) begin
      stim_index++;
      while (edge_number < int'(stim[stim_index][33:32])) begin
        pc_strobe = 1'b0;
        @(posedge clk_core);
        #(DRIVE_NS);
        edge_number++;
      end
      drive_code(stim[stim_index]);
      @(posedge clk_core);
      #(DRIVE_NS);
      if (core_cycles != core_release + edge_number)
        fail($sformatf("code write meant for edge %0d after the release sampled at edge %0d",
                       edge_number, core_cycles - core_release));
      edge_number++;
    end
    pc_strobe = 1'b0;
    code_hold = 1'b0;
  endtask

  // an access not acknowledged when rst_core_n fell is made after the initialization
  task automatic check_cross_ack(input logic [15:0] addr);
    if (cross_core)
      cross_early = !cross_fallen || ack_rise_ns < cross_fall_ns;
    if (!cross_core)
      note($sformatf("access of address 0x%02h requested %.3f ns before the release of rst_smp_n, acknowledged %.3f ns after the release",
                     addr, cross_release_ns - request_rise_ns, ack_rise_ns - cross_release_ns));
    else if (cross_early)
      note($sformatf("access of address 0x%02h acknowledged %.3f ns after its request, before rst_core_n fell",
                     addr, ack_rise_ns - request_rise_ns));
    else if (cross_release_ns < 0.0)
      note($sformatf("access of address 0x%02h requested %.3f ns before rst_core_n fell, acknowledged %.3f ns after the fall",
                     addr, cross_fall_ns - request_rise_ns, ack_rise_ns - cross_fall_ns));
    else
      note($sformatf("access of address 0x%02h requested %.3f ns before rst_core_n fell, acknowledged %.3f ns after the release",
                     addr, cross_fall_ns - request_rise_ns, ack_rise_ns - cross_release_ns));
    if (cross_request_ns >= 0.0 && (request_rise_ns - cross_request_ns > 0.01 || cross_request_ns - request_rise_ns > 0.01))
      fail($sformatf("request of address 0x%02h rose at %.3f ns, planned for %.3f ns",
                     addr, request_rise_ns, cross_request_ns));
    if (cross_core && !cross_early && cross_release_ns >= 0.0 && ack_rise_ns < cross_release_ns + INIT_CYCLES * core_period)
      fail($sformatf("access of address 0x%02h requested before rst_core_n fell acknowledged %.1f ns after the release, before the initialization",
                     addr, ack_rise_ns - cross_release_ns));
  endtask

  // test_mode and scan_en change on clk_core once every queued access is done
  task automatic test_levels(input logic test, input logic scan);
    while (reg_queue.size() != 0 || reg_busy || code_queue.size() != 0 || pc_strobe)
      @(posedge clk_core);
    repeat (TEST_SETTLE)
      @(posedge clk_core);
    #(DRIVE_NS);
    test_mode = test;
    scan_en = scan;
    repeat (TEST_SETTLE)
      @(posedge clk_core);
  endtask

  task automatic window_event(input logic start);
    if (start) begin
      window_open = 1'b1;
      window_start_cycle = core_cycles;
      window_start_chips = accepted_chips;
    end else if (window_open) begin
      window_open = 1'b0;
      window_cycles += core_cycles - window_start_cycle;
      window_chips += accepted_chips - window_start_chips;
    end
  endtask

  // event player on clk_smp
  task automatic play();
    logic [127:0] word;
    forever begin
      word = stim[stim_index];
      case (word[127:124])
        4'd1: begin
          if (need_barrier) begin
            barrier();
            need_barrier = 1'b0;
          end
          if (!aligned)
            smp_step();
          while (smp_edges < holdoff_until)
            smp_step();
          smp_carrier = word[96];
          smp_ant1 = word[87:64];
          smp_ant0 = word[55:32];
          smp_valid = 1'b1;
          if (!word[97] && word[96] == entry_slot[0]) begin
            good_entries++;
            entry_slot = (entry_slot + 1) % 4;
            if (entry_slot == 0)
              chip_done_edge = smp_edges + 1;
          end
          repeat (pace)
            smp_step();
        end
        4'd2, 4'd3:
          reg_queue.push_back(stim_index);
        4'd4: begin
          code_queue.push_back(stim_index);
          code_target.push_back(core_cycles + word[123:108]);
        end
        4'd5:
          apply_reset(word[96], word[97], word[98], real'(word[95:64]), word[32], word[33], word[37:34], word[31:0]);
        4'd6:
          pace = word[123:96] == 0 ? 1 : int'(word[123:96]);
        4'd7:
          repeat (int'(word[123:96]))
            smp_step();
        4'd8: begin
          drain(1'b0);
          need_barrier = 1'b1;
          aligned = 1'b0;
        end
        4'd9:
          window_event(word[96]);
        4'd10: begin
          ready_low = word[123:96];
          ready_high = word[95:64];
          ready_count = 0;
          ready_strict = word[32];
        end
        4'd11: begin
          test_levels(word[96], word[97]);
          need_barrier = 1'b1;
          aligned = 1'b0;
        end
        4'd12: begin
          if (repeat_left < 0)
            repeat_left = int'(word[123:96]);
          if (repeat_left > 0) begin
            repeat_left--;
            stim_index -= int'(word[95:64]) + 1;
          end else begin
            repeat_left = -1;
          end
        end
        4'd15: begin
          drain(1'b1);
          finish_run();
        end
        default: begin
          fail($sformatf("stimulus word %0d not understood", stim_index));
          finish_run();
        end
      endcase
      stim_index++;
    end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", case_name)) begin
      fail("no +test=NAME given");
      finish_run();
    end
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 6.5104;
    if (!$value$plusargs("smp_period_ns=%f", smp_period))
      smp_period = 16.276;
    if (!$value$plusargs("cfg_period_ns=%f", cfg_period))
      cfg_period = 26.0417;
    core_phase = FIRST_EDGE_NS + core_period * $urandom_range(999, 0) / 1000.0;
    smp_phase = FIRST_EDGE_NS + smp_period * $urandom_range(999, 0) / 1000.0;
    cfg_phase = FIRST_EDGE_NS + cfg_period * $urandom_range(999, 0) / 1000.0;
    run_clocks();

    load_case();
    plan_watchdog();
    if ($value$plusargs("watchdog_us=%f", watchdog_ns))
      watchdog_ns = watchdog_ns * 1000.0;
    $display("BENCH START case %s: clk_core %.4f ns, clk_smp %.4f ns, clk_cfg %.4f ns, first edges %.3f/%.3f/%.3f ns, %0d events, %0d reset intervals, watchdog %.1f us",
             case_name, core_period, smp_period, cfg_period, core_phase, smp_phase, cfg_phase,
             stim_length, epoch_begin.size(), watchdog_ns / 1000.0);

    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog at %.1f us: stimulus word %0d of %0d, %0d chips accepted",
                       watchdog_ns / 1000.0, stim_index, stim_length, accepted_chips));
        finish_run();
      end
    join_none

    // power-on reset with all clocks running
    // a leading reset of all three domains in the case is taken as the power-on reset, so that it
    // starts from the simulator's initial state
    power_on_ns = POWER_ON_RESET_NS;
    if (stim[0][127:124] == 4'd5 && stim[0][98:96] == 3'b111) begin
      power_on_ns = real'(stim[0][95:64]);
      if (power_on_ns < 100.0)
        fail($sformatf("reset event with %0.1f ns low time, below the 100 ns minimum", power_on_ns));
      stim_index = 1;
      core_reset_resync();
    end

    // the resets fall before the first clock edge, so that every reset flop has been cleared
    // asynchronously before any clock edge meets the simulator's initial state
    #(RESET_FALL_NS);
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    rst_cfg_n = 1'b0;
    #(0.8 * power_on_ns);
    armed = 1'b1;
    #(0.2 * power_on_ns);
    rst_core_n = 1'b1;
    rst_smp_n = 1'b1;
    rst_cfg_n = 1'b1;
    holdoff_until = smp_edges + RELEASE_HOLDOFF;
    core_release = core_cycles;

    fork
      register_thread();
      code_thread();
      ready_thread();
    join_none
    play();
  end

endmodule
