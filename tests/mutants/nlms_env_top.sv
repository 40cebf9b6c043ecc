`timescale 1ns/1ps
// the testbench with the checker of the module proofs' input assumptions beside it; the checker
// reads the NLMS engine's own nets, which the sign-off bench may not reach into
module nlms_env_top;

  linsang_ceq_tb tb ();

  logic [3:0]      pass_start;
  logic [3:0]      access_start;
  logic [3:0]      alloc;
  logic [3:0]      space;
  logic [3:0]      fill;
  logic [3:0]      fill_high;
  logic [3:0]      passing;
  logic [3:0]      initializing;
  logic [3:0]      access_idle;
  logic [3:0][2:0] alloc_count;
  logic [3:0][2:0] full_count;

  // each port's own inputs and state
  for (genvar bank = 0; bank < 4; bank++) begin : g_port
    assign pass_start[bank] = tb.dut.u_nlms.g_port[bank].u_port.pass_start;
    assign access_start[bank] = tb.dut.u_nlms.g_port[bank].u_port.access_start;
    assign alloc[bank] = tb.dut.u_nlms.g_port[bank].u_port.alloc;
    assign space[bank] = tb.dut.u_nlms.g_port[bank].u_port.space;
    assign fill[bank] = tb.dut.u_nlms.g_port[bank].u_port.fill_valid;
    assign fill_high[bank] = tb.dut.u_nlms.g_port[bank].u_port.fill_high;
    assign passing[bank] = tb.dut.u_nlms.g_port[bank].u_port.passing;
    assign initializing[bank] = tb.dut.u_nlms.g_port[bank].u_port.initializing;
    assign access_idle[bank] = tb.dut.u_nlms.g_port[bank].u_port.access_state == 3'd0;
    assign alloc_count[bank] = tb.dut.u_nlms.g_port[bank].u_port.alloc_count;
    assign full_count[bank] = tb.dut.u_nlms.g_port[bank].u_port.full_count;
  end

  ceq_tb_nlms_env nlms_env (
    .clk             (tb.clk_core),
    .rst_n           (tb.dut.rst_core_sync_n),
    .armed           (tb.armed),
    .finished        (tb.finished),
    .snapshot_load   (tb.dut.u_nlms.snapshot_load),
    .snapshot_rotate (tb.dut.u_nlms.snapshot_rotate),
    .tail_read       (tb.dut.u_nlms.issue_energy | tb.dut.u_nlms.issue_step),
    .sym_end         (tb.dut.sym_end),
    .sym_update      (tb.dut.sym_update),
    .filling         (tb.dut.u_nlms.filling),
    .pilot_arm       (tb.dut.pilot_arm),
    .pass_busy       (tb.dut.pass_busy),
    .wacc_req        (tb.dut.wacc_req),
    .wacc_we         (tb.dut.wacc_we),
    .wacc_index      (tb.dut.wacc_index),
    .wacc_wdata      (tb.dut.wacc_wdata),
    .wacc_done       (tb.dut.wacc_done),
    .recip_start     (tb.dut.u_nlms.recip_start),
    .recip_done      (tb.dut.u_nlms.recip_done),
    .recip_zero      (tb.dut.u_nlms.recip_zero),
    .recip_carrier   (tb.dut.u_nlms.recip_carrier),
    .gain_product    (tb.dut.u_nlms.product_valid && tb.dut.u_nlms.product_kind == 2'd1),
    .product_cs      (tb.dut.u_nlms.product_cs),
    .step_issue      (tb.dut.u_nlms.issue_step),
    .step_cs         (tb.dut.u_nlms.step_cs),
    .step_word_zero  (tb.dut.u_nlms.z_a == '0),
    .bank_req        (tb.dut.nlms_req),
    .bank_grant      (tb.dut.nlms_grant),
    .gain_run        (tb.dut.u_nlms.gain_run),
    .gain_step       (tb.dut.u_nlms.gain_step),
    .error_ready     (tb.dut.u_nlms.error_ready),
    .port_pass_start (pass_start),
    .port_access_start (access_start),
    .port_alloc      (alloc),
    .port_space      (space),
    .port_fill       (fill),
    .port_fill_high  (fill_high),
    .port_passing    (passing),
    .port_initializing (initializing),
    .port_access_idle (access_idle),
    .port_alloc_count (alloc_count),
    .port_full_count (full_count),
    .clk_cfg         (tb.clk_cfg),
    .rst_cfg_n       (tb.rst_cfg_n),
    .cfg_addr        (tb.cfg_addr),
    .cfg_wdata       (tb.cfg_wdata),
    .cfg_write       (tb.cfg_write),
    .cfg_req         (tb.cfg_req),
    .cfg_ack         (tb.cfg_ack),
    .sym_latch       (tb.dut.sym_latch),
    .window          (tb.dut.window),
    .sum_valid       (tb.dut.sum_valid),
    .sum_cs          (tb.dut.sum_cs),
    .sum_chip        (tb.dut.sum_info[7:0]),
    .sum_pilot       (tb.dut.sum_info[29]),
    .swap_ready      (tb.dut.swap_ready),
    .swap_done       (tb.dut.swap_done),
    .test_mode       (tb.test_mode),
    .macro_enable    ({tb.dut.u_ring_c0a0.u_sram.enable, tb.dut.u_ring_c0a1.u_sram.enable,
                       tb.dut.u_ring_c1a0.u_sram.enable, tb.dut.u_ring_c1a1.u_sram.enable,
                       tb.dut.u_wbank0.u_sram.enable, tb.dut.u_wbank1.u_sram.enable,
                       tb.dut.u_wbank2.u_sram.enable, tb.dut.u_wbank3.u_sram.enable,
                       tb.dut.u_code_buf.u_code_c0.enable, tb.dut.u_code_buf.u_code_c1.enable}),
    .failures        ()
  );

endmodule
