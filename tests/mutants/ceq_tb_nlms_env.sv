`timescale 1ns/1ps

// the input assumptions of the module-level proofs of the surviving mutants,
// checked on the NLMS engine's own nets and at the register port
module ceq_tb_nlms_env (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        armed,
  input  logic        finished,
  input  logic        snapshot_load,
  input  logic        snapshot_rotate,
  input  logic        tail_read,
  input  logic        sym_end,
  input  logic        sym_update,
  input  logic        filling,
  input  logic        pilot_arm,
  input  logic        pass_busy,
  input  logic        wacc_req,
  input  logic        wacc_we,
  input  logic [7:0]  wacc_index,
  input  logic [27:0] wacc_wdata,
  input  logic        wacc_done,
  input  logic        recip_start,
  input  logic        recip_done,
  input  logic        recip_zero,
  input  logic        recip_carrier,
  input  logic        gain_product,
  input  logic [1:0]  product_cs,
  input  logic        step_issue,
  input  logic [1:0]  step_cs,
  input  logic        step_word_zero,
  input  logic [3:0]  bank_req,
  input  logic [3:0]  bank_grant,
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic        cfg_write,
  input  logic        cfg_req,
  input  logic        cfg_ack,
  input  logic        sym_latch,
  input  logic [31:0] window,
  input  logic        sum_valid,
  input  logic [1:0]  sum_cs,
  input  logic [7:0]  sum_chip,
  input  logic        sum_pilot,
  input  logic        swap_ready,
  input  logic        swap_done,
  input  logic        test_mode,
  input  logic [9:0]  macro_enable,
  input  logic        gain_run,
  input  logic [2:0]  gain_step,
  input  logic        error_ready,
  input  logic [3:0]  port_pass_start,
  input  logic [3:0]  port_access_start,
  input  logic [3:0]  port_alloc,
  input  logic [3:0]  port_space,
  input  logic [3:0]  port_fill,
  input  logic [3:0]  port_fill_high,
  input  logic [3:0]  port_passing,
  input  logic [3:0]  port_initializing,
  input  logic [3:0]  port_access_idle,
  input  logic [3:0][2:0] port_alloc_count,
  input  logic [3:0][2:0] port_full_count,
  output int          failures
);

  string       case_name;
  logic [4:0]  loads;
  logic        req_past;
  logic        done_past;
  logic        we_past;
  logic [7:0]  index_past;
  logic [27:0] wdata_past;
  int          refused [4];
  logic [3:0]  fill_low_seen;
  logic [3:0]  zero_mark;
  int          allocated [4];
  logic        master_req_past = 1'b0;
  logic [48:0] master_fields_past;
  logic        master_reset_seen = 1'b0;
  logic        latch_past;
  logic [31:0] window_past;
  logic        sum3_seen;
  logic [7:0]  sum3_chip;
  logic        sum3_pilot;
  logic        ready_past = 1'b0;
  logic        swap_done_past = 1'b0;
  int          pass_age = 0;
  logic        pass_begun;
  int          released;

  initial begin
    failures = 0;
    if (!$value$plusargs("test=%s", case_name))
      case_name = "none";
  end

  task automatic report(input string text);
    failures++;
    if (failures <= 20 && !finished)
      $display("BENCH ERROR case %s at %0t: %s", case_name, $realtime, text);
  endtask

  // snapshot loads since the last reset
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      loads <= 5'd0;
    else if (snapshot_load && loads != 5'd16)
      loads <= loads + 5'd1;
  end

  // a pass begun since the last reset
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pass_begun <= 1'b0;
    else if (sym_end && sym_update)
      pass_begun <= 1'b1;
  end

  // cycles since the last reset, up to 64
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      released <= 0;
    else if (released < 64)
      released <= released + 1;
  end

  // previous cycle of the indirect access port
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_past <= 1'b0;
      done_past <= 1'b0;
    end else begin
      req_past <= wacc_req;
      done_past <= wacc_done;
    end
    we_past <= wacc_we;
    index_past <= wacc_index;
    wdata_past <= wacc_wdata;
  end

  // cycles in a row in which each bank refuses the NLMS engine
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      foreach (refused[bank])
        refused[bank] <= 0;
    end else begin
      foreach (refused[bank])
        refused[bank] <= (bank_req[bank] && !bank_grant[bank]) ? refused[bank] + 1 : 0;
    end
  end

  // the windows and sym_latch of the last cycle, and the chip and pilot flag
  // of the last carrier-stream 3 sum since the reset
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latch_past <= 1'b1;
      window_past <= '0;
      sum3_seen <= 1'b0;
      sum3_chip <= 8'd0;
      sum3_pilot <= 1'b0;
    end else begin
      latch_past <= sym_latch;
      window_past <= window;
      if (sum_valid && sum_cs == 2'd3) begin
        sum3_seen <= 1'b1;
        sum3_chip <= sum_chip;
        sum3_pilot <= sum_pilot;
      end
    end
  end

  // carrier-streams whose reciprocal reported a zero energy, until their next
  // gain product
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_mark <= '0;
    end else begin
      if (recip_done && recip_zero)
        zero_mark <= zero_mark | (recip_carrier ? 4'b1100 : 4'b0011);
      if (gain_product)
        zero_mark[product_cs] <= 1'b0;
    end
  end

  // slots allocated in each bank since its pass began, and whether its last
  // step was a low half
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_low_seen <= '0;
      foreach (allocated[bank])
        allocated[bank] <= 0;
    end else begin
      foreach (allocated[bank]) begin
        if (port_pass_start[bank]) begin
          fill_low_seen[bank] <= 1'b0;
          allocated[bank] <= 0;
        end else begin
          if (port_fill[bank])
            fill_low_seen[bank] <= !port_fill_high[bank];
          if (port_alloc[bank])
            allocated[bank] <= allocated[bank] + 1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (armed && rst_n) begin
      if (snapshot_rotate && !snapshot_load && loads != 5'd16)
        report($sformatf("snapshot rotated after %0d loads since reset", loads));
      if (tail_read && loads != 5'd16)
        report($sformatf("snapshot tail read after %0d loads since reset", loads));
      if (sym_end && pass_busy)
        report("symbol end while an NLMS pass is busy");
      if (filling && !pass_begun)
        report("the snapshot fills with no pass begun since the reset");
      if (pilot_arm && released < 64)
        report($sformatf("pilot_arm high %0d cycles after the reset", released));
      if (req_past && !done_past && !wacc_req)
        report("indirect access request dropped before done");
      if (req_past && wacc_req && (wacc_we != we_past || wacc_index != index_past || wacc_wdata != wdata_past))
        report("indirect access fields changed while the request was high");
      if (recip_start && recip_done && !recip_zero)
        report("a reciprocal starts in the cycle in which the other carrier's ends, ahead of its gain steps");
      if (window != window_past && !latch_past)
        report("a window changed after a cycle without sym_latch");
      if (sum_valid && sum_cs == 2'd3 && sum3_seen && sum_chip != sum3_chip + 8'd1)
        report($sformatf("carrier-stream 3 sum of chip %0d after one of chip %0d", sum_chip, sum3_chip));
      if (sum_valid && sum_cs == 2'd3 && !sum3_seen && sum_chip != 8'd0)
        report($sformatf("first carrier-stream 3 sum after the reset of chip %0d", sum_chip));
      if (sum_valid && sum_cs == 2'd3 && sum3_seen && !sum3_pilot && sum_pilot && sum_chip != 8'd0)
        report($sformatf("pilot flag of the carrier-stream 3 sums rose at chip %0d", sum_chip));
      if (ready_past && !swap_ready && !swap_done_past)
        report("swap_ready fell after a cycle without swap_done");
      if (pass_age >= 965)
        report($sformatf("an NLMS pass busy for %0d cycles without swap_ready", pass_age));
      foreach (refused[bank])
        if (refused[bank] > 32)
          report($sformatf("bank %0d refused the NLMS engine for %0d cycles in a row", bank, refused[bank]));
      if (step_issue && zero_mark[step_cs] && !step_word_zero)
        report($sformatf("a weight step of carrier-stream %0d reads a nonzero word after a zero energy", step_cs));
      if (gain_run && gain_step == 3'd4 && !error_ready)
        report("gain step 4 waits for the despread error");
      for (int bank = 0; bank < 4; bank++) begin
        if (port_pass_start[bank] && (port_initializing[bank] || !port_access_idle[bank] || port_passing[bank]))
          report($sformatf("port %0d starts a pass while it initializes, accesses or passes", bank));
        if (port_access_start[bank] && (port_initializing[bank] || !port_access_idle[bank] || port_passing[bank]))
          report($sformatf("port %0d starts an access while it initializes, accesses or passes", bank));
        if (port_pass_start[bank] && port_access_start[bank])
          report($sformatf("port %0d starts a pass and an access together", bank));
        if (port_alloc[bank] && !(port_space[bank] && port_passing[bank]))
          report($sformatf("port %0d allocates a slot without space or outside a pass", bank));
        if (port_alloc[bank] && allocated[bank] >= 32)
          report($sformatf("port %0d allocates a slot after 32 in one pass", bank));
        if (port_fill[bank] && !(port_passing[bank] && !port_pass_start[bank] && port_full_count[bank] < port_alloc_count[bank]))
          report($sformatf("port %0d fills a slot outside a pass or before allocating it", bank));
        if (port_fill[bank] && port_fill_high[bank] != fill_low_seen[bank])
          report($sformatf("port %0d takes a %s half out of order", bank, port_fill_high[bank] ? "high" : "low"));
      end
    end
  end

  // swap_ready and swap_done of the last cycle, and the cycles in a row in
  // which a pass is busy without swap_ready
  always @(posedge clk) begin
    ready_past <= rst_n && swap_ready;
    swap_done_past <= swap_done;
    pass_age <= (rst_n && pass_busy && !swap_ready) ? pass_age + 1 : 0;
  end

  // test_mode must hold every macro's A_MEN low (specification, Memories);
  // the sign-off bench cannot see a macro enable at the ports, so it is
  // checked here on the wrappers' own nets
  always @(posedge clk) begin
    if (armed && test_mode && macro_enable != 10'd0)
      report($sformatf("macro enables %b high in test mode", macro_enable));
  end

  // the master's side of the register port's four-phase handshake, seen at
  // each clk_cfg edge; cfg_ack is read before the edge updates it
  always @(negedge rst_cfg_n)
    master_reset_seen <= 1'b1;

  always @(posedge clk_cfg) begin
    if (armed) begin
      if (master_req_past && cfg_req && {cfg_addr, cfg_wdata, cfg_write} != master_fields_past)
        report("register request fields changed while cfg_req was high");
      if (!master_req_past && cfg_req && cfg_ack)
        report("cfg_req raised while cfg_ack was high");
      if (master_req_past && !cfg_req && !cfg_ack && !master_reset_seen && rst_cfg_n)
        report("cfg_req dropped before cfg_ack and without rst_cfg_n");
    end
    master_req_past <= cfg_req;
    master_fields_past <= {cfg_addr, cfg_wdata, cfg_write};
    master_reset_seen <= !rst_cfg_n;
  end

endmodule
