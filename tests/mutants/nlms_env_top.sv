`timescale 1ns/1ps
// the testbench with the checker of the module proofs' input assumptions beside it; the checker
// reads the NLMS engine's own nets, which the sign-off bench may not reach into
module nlms_env_top;

  linsang_ceq_tb tb ();

  ceq_tb_nlms_env nlms_env (
    .clk             (tb.clk_core),
    .rst_n           (tb.dut.rst_core_sync_n),
    .armed           (tb.armed),
    .finished        (tb.finished),
    .snapshot_load   (tb.dut.u_nlms.snapshot_load),
    .snapshot_rotate (tb.dut.u_nlms.snapshot_rotate),
    .tail_read       (tb.dut.u_nlms.issue_energy | tb.dut.u_nlms.issue_step),
    .sym_end         (tb.dut.sym_end),
    .pass_busy       (tb.dut.pass_busy),
    .wacc_req        (tb.dut.wacc_req),
    .wacc_we         (tb.dut.wacc_we),
    .wacc_index      (tb.dut.wacc_index),
    .wacc_wdata      (tb.dut.wacc_wdata),
    .wacc_done       (tb.dut.wacc_done),
    .recip_start     (tb.dut.u_nlms.recip_start),
    .recip_done      (tb.dut.u_nlms.recip_done),
    .recip_zero      (tb.dut.u_nlms.recip_zero),
    .bank_req        (tb.dut.nlms_req),
    .bank_grant      (tb.dut.nlms_grant),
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
