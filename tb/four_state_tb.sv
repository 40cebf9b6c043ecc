`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_HALF = 6.5104 / 2.0;
  localparam real SMP_HALF = 16.276 / 2.0;
  localparam real CFG_HALF = 26.0417 / 2.0;
  localparam real RESET_NS = 150.0;
  localparam real SYMBOL_NS = 256 * 40 * 6.5104;
  localparam int  ACK_LIMIT = 2000;
  localparam int  REPORT_LIMIT = 20;

  localparam logic [15:0] CONTROL = 16'h01;
  localparam logic [15:0] STATUS = 16'h02;
  localparam logic [15:0] CHIP_COUNT = 16'h04;
  localparam logic [15:0] PILOT_START = 16'h05;
  localparam logic [15:0] LAST_SWAP = 16'h0C;
  localparam logic [15:0] ERROR_I = 16'h10;

  logic        clk_core = 1'b0;
  logic        clk_smp = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_core_n;
  logic        rst_smp_n;
  logic        rst_cfg_n;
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

  // clocks, out of phase
  initial begin
    #1.3;
    forever #CORE_HALF clk_core = ~clk_core;
  end

  initial begin
    #4.1;
    forever #SMP_HALF clk_smp = ~clk_smp;
  end

  initial begin
    #9.7;
    forever #CFG_HALF clk_cfg = ~clk_cfg;
  end

  // control outputs
  logic armed = 1'b0;
  int   unknowns = 0;
  int   checks = 0;
  int   chips = 0;
  int   transfers = 0;
  int   code_writes = 0;
  int   reads_unknown = 0;
  int   chips_unknown = 0;
  int   chips_adapted_unknown = 0;
  logic [31:0] read_data;
  logic pilot_on_written = 1'b0;
  logic adapted = 1'b0;

  function automatic void check_controls(input string where);
    checks++;
    if ($isunknown(chip_valid) || $isunknown(cfg_ack) || $isunknown(scan_out)) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT)
        $display("FOUR-STATE UNKNOWN at %0.3f ns, %s: chip_valid %b, cfg_ack %b, scan_out %b",
                 $realtime, where, chip_valid, cfg_ack, scan_out);
    end
  endfunction

  always @(posedge clk_core) if (armed) check_controls("clk_core rise");
  always @(negedge clk_core) if (armed) check_controls("clk_core fall");
  always @(posedge clk_cfg) if (armed) check_controls("clk_cfg rise");
  always @(negedge clk_cfg) if (armed) check_controls("clk_cfg fall");

  always @(posedge clk_core)
    if (chip_valid === 1'b1 && chip_ready) begin
      chips++;
      if ($isunknown({chip_i, chip_q})) begin
        chips_unknown++;
        if (adapted)
          chips_adapted_unknown++;
      end
    end

  // sample stream: one entry every four cycles, carriers alternating
  logic smp_running = 1'b0;
  int   smp_phase = 0;
  int   smp_seed = 11;

  always @(posedge clk_smp) begin
    smp_valid <= 1'b0;
    if (smp_running) begin
      smp_phase <= (smp_phase + 1) % 4;
      if (smp_phase == 0) begin
        smp_valid <= 1'b1;
        smp_carrier <= ~smp_carrier;
        smp_ant0 <= $random(smp_seed);
        smp_ant1 <= $random(smp_seed);
      end
    end
  end

  // output back-pressure now and then
  int ready_seed = 5;

  always @(posedge clk_core)
    chip_ready <= ($random(ready_seed) % 8) != 0;

  // register port
  task automatic cfg_access(input logic write, input logic [15:0] address, input logic [31:0] data);
    int waited;
    @(posedge clk_cfg);
    cfg_addr <= address;
    cfg_wdata <= data;
    cfg_write <= write;
    cfg_req <= 1'b1;
    waited = 0;
    do begin
      @(posedge clk_cfg);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < ACK_LIMIT);
    if (cfg_ack !== 1'b1) begin
      $display("FOUR-STATE BENCH FAIL: no cfg_ack within %0d cycles for address %h", ACK_LIMIT, address);
      $error("register port stalled");
      $finish;
    end
    read_data = cfg_rdata;
    if (!write && $isunknown(cfg_rdata))
      reads_unknown++;
    cfg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge clk_cfg);
      waited++;
    end while (cfg_ack !== 1'b0 && waited < ACK_LIMIT);
    if (cfg_ack !== 1'b0) begin
      $display("FOUR-STATE BENCH FAIL: cfg_ack still high %0d cycles after cfg_req fell, address %h", ACK_LIMIT, address);
      $error("register port stalled");
      $finish;
    end
    transfers++;
  endtask

  // pilot code, both carriers, in one burst
  task automatic write_code();
    int code_seed = 23;
    for (int word = 0; word < 512; word++) begin
      @(posedge clk_core);
      pc_strobe <= 1'b1;
      pc_addr <= word[8:0];
      pc_data <= $random(code_seed);
      code_writes++;
    end
    @(posedge clk_core);
    pc_strobe <= 1'b0;
  endtask

  task automatic finish_run();
    $display("FOUR-STATE SUMMARY: %0d checks, %0d unknown, %0d chips (%0d with unknown data), %0d register transfers (%0d reads with unknown data), %0d code words",
             checks, unknowns, chips, chips_unknown, transfers, reads_unknown, code_writes);
    if (unknowns > 0) begin
      $display("FOUR-STATE BENCH FAIL: a control output was unknown");
      $error("control output unknown");
    end else if (chips == 0 || transfers == 0) begin
      $display("FOUR-STATE BENCH FAIL: no chip or no register transfer came out, nothing was checked in use");
      $error("no traffic");
    end else if (!pilot_on_written) begin
      $display("FOUR-STATE BENCH FAIL: the reader did not start on the late code, the case was not reached");
      $error("late code case not reached");
    end else if (chips_adapted_unknown > 0) begin
      $display("FOUR-STATE BENCH FAIL: %0d chips with unknown data after the first adapted set took over", chips_adapted_unknown);
      $error("unknown chip data after adaptation");
    end else begin
      $display("FOUR-STATE BENCH PASS");
    end
    $finish;
  endtask

  initial begin
    // every register starts unknown; the checks begin once the resets have been low for their minimum time
    #0.5;
    {rst_core_n, rst_smp_n, rst_cfg_n} = 3'b000;
    #99.5;
    armed = 1'b1;
    #(RESET_NS - 100.0);
    rst_cfg_n = 1'b1;
    #17.0;
    rst_smp_n = 1'b1;
    #23.0;
    rst_core_n = 1'b1;
    smp_running = 1'b1;

    // The code memories stay unwritten through the first symbol. The code is written late and
    // the reader armed only afterwards, as software must, so that no unwritten word can reach
    // the correlators and the adapted weights must come out known.
    cfg_access(1'b0, STATUS, '0);
    #(1.3 * SYMBOL_NS - $realtime);
    write_code();
    cfg_access(1'b1, PILOT_START, {8'd0, 8'd0, 16'd2});
    cfg_access(1'b1, CONTROL, 32'h0000_0603);
    cfg_access(1'b0, CONTROL, '0);
    cfg_access(1'b0, CHIP_COUNT, '0);

    // the first pilot symbol is symbol 2; its weights are in use from chip 24 of symbol 3
    #(2.2 * SYMBOL_NS - $realtime);
    cfg_access(1'b0, STATUS, '0);
    pilot_on_written = read_data[6] === 1'b1;
    $display("FOUR-STATE NOTE: STATUS %h in the first pilot symbol", read_data);
    #(3.15 * SYMBOL_NS - $realtime);
    adapted = 1'b1;
    cfg_access(1'b0, STATUS, '0);
    $display("FOUR-STATE NOTE: STATUS %h after the first pass", read_data);
    cfg_access(1'b0, LAST_SWAP, '0);
    $display("FOUR-STATE NOTE: LAST_SWAP %h", read_data);
    cfg_access(1'b0, ERROR_I, '0);
    $display("FOUR-STATE NOTE: ERROR_I of stream 0 %h after the first pilot symbol", read_data);

    // a core reset in the middle of traffic, then the reader armed again
    #(3.6 * SYMBOL_NS - $realtime);
    adapted = 1'b0;
    rst_core_n = 1'b0;
    #RESET_NS;
    rst_core_n = 1'b1;
    cfg_access(1'b1, PILOT_START, {8'd0, 8'd0, 16'd1});
    cfg_access(1'b1, CONTROL, 32'h0000_0603);
    #(0.5 * SYMBOL_NS);
    cfg_access(1'b0, STATUS, '0);
    cfg_access(1'b1, STATUS, 32'hFF);
    finish_run();
  end

endmodule
