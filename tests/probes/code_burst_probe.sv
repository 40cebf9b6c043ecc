`timescale 1ns/1ps

module code_burst_probe;

  localparam real DRIVE_NS = 1.0;
  localparam real RESET_NS = 100.0;
  localparam int  FRAME_LIMIT = 4000;
  localparam int  BURST_LIMIT = 512;
  localparam int  PILOT_START = 16'h0005;
  localparam int  CONTROL = 16'h0001;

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
  logic [31:0] pc_data = '0;
  logic [8:0]  pc_addr = '0;
  logic        pc_strobe = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_write = 1'b0;
  logic        cfg_req = 1'b0;
  logic [31:0] cfg_rdata;
  logic        cfg_ack;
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
    .chip_ready  (1'b1),
    .pc_data     (pc_data),
    .pc_addr     (pc_addr),
    .pc_strobe   (pc_strobe),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_write   (cfg_write),
    .cfg_req     (cfg_req),
    .cfg_rdata   (cfg_rdata),
    .cfg_ack     (cfg_ack),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (18'd0),
    .scan_out    (scan_out)
  );

  // settings
  int start_word = 0;
  int expect_word = -1;
  int burst_start = 2;
  int burst_gap = -1;
  int burst_end = -1;

  // clocks
  real core_period = 6.5104;
  real smp_period = 16.276;
  real cfg_period = 26.0417;

  initial forever #(core_period / 2.0) clk_core = ~clk_core;
  initial forever #(smp_period / 2.0) clk_smp = ~clk_smp;
  initial forever #(cfg_period / 2.0) clk_cfg = ~clk_cfg;

  // code word pattern
  // chip 0 of the start word is 3, chip 0 of every other word is 1 or 2, so the first pilot frame
  // tells the start word from any other word and from the reader's reset word (0)
  function automatic logic [31:0] code_word(input int carrier, input int word);
    logic [31:0] value;
    value = {8'(word), 8'(carrier), 8'(word ^ 8'h5a), 8'h00};
    value[1:0] = (word == start_word) ? 2'd3 : (word % 2 == 0) ? 2'd2 : 2'd1;
    value[31] = 1'b1;
    return value;
  endfunction

  // cycles counted from the code buffer's reset release
  // the synchronized core reset is read by hierarchical name because the port shows only rst_core_n
  int  cycle = 0;
  int  retarget_cycle = -1;
  int  fetch_count = 0;
  int  first_fetch_start = -1;
  int  burst_cycles = 0;
  int  burst_first = -1;
  int  burst_last = -1;
  logic gap_done = 1'b0;
  logic core_reset = 1'b0;
  logic reader_armed = 1'b0;
  int  first_frame_cycle = -1;
  int  first_pilot_cycle = -1;
  logic [1:0] first_pilot_chip [2];
  logic [23:0] first_pilot_number;
  int  pilot_frames = 0;
  int  pilot_matches = 0;
  logic [31:0] start_value;

  always @(posedge clk_core) begin
    if (!dut.rst_core_sync_n)
      cycle <= 0;
    else
      cycle <= cycle + 1;
  end

  // reader activity
  always @(posedge clk_core) begin
    if (core_reset && dut.rst_core_sync_n && first_pilot_cycle < 0) begin
      if (dut.u_code_buf.retarget)
        retarget_cycle = cycle;
      if (dut.u_code_buf.g_carrier[0].fetch) begin
        fetch_count++;
        $display("probe: cycle %0d carrier-0 fetch of word %0d", cycle, dut.u_code_buf.g_carrier[0].fetch_address);
        if (cycle > retarget_cycle && dut.u_code_buf.g_carrier[0].fetch_address == start_word && first_fetch_start < 0)
          first_fetch_start = cycle;
      end
      if (dut.u_code_buf.g_carrier[0].load_current)
        $display("probe: cycle %0d carrier-0 current word loaded from word %0d",
                 cycle, dut.u_code_buf.g_carrier[0].return_address);
      if (dut.u_code_buf.retarget)
        $display("probe: cycle %0d reader retargets to word %0d", cycle, dut.u_code_buf.start_word);
    end
  end

  // first frame and first pilot frame
  // the correlators' step registers read the frame information register in cycles 0 to 15, and no
  // port shows it within the run, so it is read by hierarchical name in cycle 0
  always @(posedge clk_core) begin
    if (core_reset && dut.u_frame_ctrl.frame_run && dut.u_frame_ctrl.frame_cycle == 6'd0) begin
      if (first_frame_cycle < 0) begin
        first_frame_cycle = cycle;
      end
      if (first_pilot_cycle < 0 && dut.u_frame_ctrl.info_pilot_sym) begin
        first_pilot_cycle = cycle;
        first_pilot_chip[0] = dut.u_frame_ctrl.info_pilot[0];
        first_pilot_chip[1] = dut.u_frame_ctrl.info_pilot[1];
        first_pilot_number = dut.u_frame_ctrl.frame_chip;
      end
      if (first_pilot_cycle >= 0 && pilot_frames < 16 && dut.u_frame_ctrl.info_pilot_sym) begin
        start_value = code_word(0, start_word);
        if (dut.u_frame_ctrl.info_pilot[0] == start_value[2 * pilot_frames +: 2])
          pilot_matches++;
        pilot_frames++;
      end
    end
  end

  // register port
  task automatic register_write(input logic [15:0] addr, input logic [31:0] data);
    @(posedge clk_cfg);
    #(DRIVE_NS);
    cfg_addr = addr;
    cfg_wdata = data;
    cfg_write = 1'b1;
    @(posedge clk_cfg);
    #(DRIVE_NS);
    cfg_req = 1'b1;
    do @(posedge clk_cfg); while (!cfg_ack);
    #(DRIVE_NS);
    cfg_req = 1'b0;
    do @(posedge clk_cfg); while (cfg_ack);
  endtask

  // code port
  task automatic code_write(input int carrier, input int word);
    @(posedge clk_core);
    #(DRIVE_NS);
    pc_addr = {1'(carrier), 8'(word)};
    pc_data = code_word(carrier, word);
    pc_strobe = 1'b1;
    @(posedge clk_core);
    #(DRIVE_NS);
    pc_strobe = 1'b0;
  endtask

  // carrier-0 burst to words 2 to 254 ahead of the start word
  // pc_strobe driven in cycle k is taken at the edge that ends it, so the write register holds it in cycle k + 1
  task automatic burst();
    int index;
    index = 0;
    forever begin
      @(posedge clk_core);
      #(DRIVE_NS);
      if (dut.rst_core_sync_n && cycle >= burst_start - 1)
        break;
    end
    forever begin
      if (first_frame_cycle >= 0 || (burst_end >= 0 && cycle + 1 > burst_end)) begin
        pc_strobe = 1'b0;
        break;
      end
      if (cycle + 1 == burst_gap && !gap_done) begin
        pc_strobe = 1'b0;
        gap_done = 1'b1;
        $display("probe: cycle %0d free of writes", cycle + 1);
      end else begin
        pc_addr = {1'b0, 8'(start_word + 2 + index % 253)};
        pc_data = code_word(0, (start_word + 2 + index % 253) % 256);
        pc_strobe = 1'b1;
        index++;
        if (burst_first < 0)
          burst_first = cycle + 1;
        burst_last = cycle + 1;
      end
      burst_cycles++;
      @(posedge clk_core);
      #(DRIVE_NS);
    end
  endtask

  // samples, one entry every four clk_smp cycles, carriers alternating
  task automatic samples();
    int entry;
    entry = 0;
    forever begin
      @(posedge clk_smp);
      #(DRIVE_NS);
      smp_valid = 1'b0;
      repeat (3) @(posedge clk_smp);
      #(DRIVE_NS);
      smp_carrier = entry[0];
      smp_ant0 = {12'(100 + entry), 12'(50 - entry)};
      smp_ant1 = {12'(30 + 2 * entry), 12'(70 - entry)};
      smp_valid = 1'b1;
      entry++;
    end
  endtask

  initial begin
    logic [31:0] expect_value;
    logic [1:0]  expect_chip [2];

    void'($value$plusargs("start_word=%d", start_word));
    void'($value$plusargs("burst_start=%d", burst_start));
    void'($value$plusargs("burst_gap=%d", burst_gap));
    void'($value$plusargs("burst_end=%d", burst_end));
    if (!$value$plusargs("expect_word=%d", expect_word))
      expect_word = start_word;
    $display("probe: START_WORD %0d, START_SYMBOL 0, burst from cycle %0d to %0d, free cycle %0d, compared with word %0d",
             start_word, burst_start, burst_end, burst_gap, expect_word);

    // power-on reset
    #0.1;
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    rst_cfg_n = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_smp_n = 1'b1;
    rst_cfg_n = 1'b1;

    // code memories before the core reset, carrier 0 and 1 alike
    repeat (4) @(posedge clk_core);
    for (int w = 0; w < 256; w++) begin
      code_write(0, w);
      code_write(1, w);
    end

    // core reset alone at its minimum length
    // the PILOT_START write is requested during the reset and is made after the initialization
    repeat (4) @(posedge clk_core);
    #(DRIVE_NS);
    rst_core_n = 1'b0;
    core_reset = 1'b1;
    fork
      begin
        #(RESET_NS);
        rst_core_n = 1'b1;
      end
      burst();
      begin
        register_write(PILOT_START, {8'd0, 8'(start_word), 16'd0});
        $display("probe: PILOT_START acknowledged in cycle %0d", cycle);
        register_write(CONTROL, 32'h0000_0602);
        $display("probe: CONTROL with PILOT_EN acknowledged in cycle %0d", cycle);
        reader_armed = 1'b1;
      end
    join_none

    // samples once the reader is armed
    wait (reader_armed);
    fork
      samples();
    join_none

    wait (first_pilot_cycle >= 0 || cycle > FRAME_LIMIT);
    @(posedge clk_core);

    if (first_frame_cycle < 0 || first_pilot_cycle < 0) begin
      $display("code-burst-probe: error, no pilot frame within %0d cycles of the reset", FRAME_LIMIT);
      $error("code-burst-probe: probe error");
      $finish;
    end
    if (first_pilot_cycle != first_frame_cycle)
      $display("probe: the first frame (cycle %0d) is not a pilot frame", first_frame_cycle);
    if (first_pilot_number[7:0] != 8'd0)
      $display("probe: the first pilot frame has chip %0d", first_pilot_number);

    expect_value = code_word(0, expect_word);
    expect_chip[0] = expect_value[1:0];
    expect_value = code_word(1, expect_word);
    expect_chip[1] = expect_value[1:0];
    $display("probe: retarget in cycle %0d, %0d carrier-0 fetches, first fetch of the start word after it in cycle %0d",
             retarget_cycle, fetch_count, first_fetch_start);
    $display("probe: first frame in cycle %0d, first pilot frame in cycle %0d (chip %0d)",
             first_frame_cycle, first_pilot_cycle, first_pilot_number);
    $display("probe: carrier-0 writes reach the code buffer in cycles %0d to %0d, %0d cycles, %0d of them free",
             burst_first, burst_last, burst_cycles, gap_done ? 1 : 0);
    for (int c = 0; c < 2; c++)
      $display("probe: carrier %0d first pilot chip %0d, chip 0 of word %0d is %0d", c, first_pilot_chip[c],
               expect_word, expect_chip[c]);
    wait (pilot_frames == 16 || cycle > FRAME_LIMIT);
    $display("probe: %0d of the first %0d carrier-0 pilot chips match word %0d", pilot_matches, pilot_frames, start_word);
    if (burst_cycles > BURST_LIMIT)
      $display("probe: the burst is longer than %0d cycles", BURST_LIMIT);

    if (first_pilot_chip[1] !== expect_chip[1])
      $display("probe: carrier 1, which has no burst, misses its start word too");
    if (first_pilot_chip[0] !== expect_chip[0]) begin
      $display("code-burst-probe: reader starved, burst of %0d cycles", burst_cycles);
      $error("code-burst-probe: reader starved");
    end else begin
      $display("code-burst-probe: reader not starved, burst of %0d cycles", burst_cycles);
    end
    $finish;
  end

endmodule
