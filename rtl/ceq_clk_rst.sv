module ceq_clk_rst (
  input  logic clk_core,
  input  logic clk_smp,
  input  logic clk_cfg,
  input  logic rst_core_n,
  input  logic rst_smp_n,
  input  logic rst_cfg_n,
  input  logic test_mode,
  output logic rst_core_sync_n,
  output logic rst_smp_flush_n,
  output logic rst_cfg_sync_n,
  output logic smp_released
);

  // either port reset flushes the sample fifo write side
  logic rst_either_n;

  assign rst_either_n = rst_core_n & rst_smp_n;

  ceq_reset_sync u_core_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_sync_n)
  );

  ceq_reset_sync u_smp_flush_sync (
    .clk       (clk_smp),
    .rst_in_n  (rst_either_n),
    .test_mode (test_mode),
    .rst_out_n (rst_smp_flush_n)
  );

  // rst_smp_n as a level in clk_core, for the registers that it clears at an edge
  ceq_sync #(
    .WIDTH (1)
  ) u_smp_level_sync (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .d     (rst_smp_n),
    .q     (smp_released)
  );

  ceq_reset_sync u_cfg_sync (
    .clk       (clk_cfg),
    .rst_in_n  (rst_cfg_n),
    .test_mode (test_mode),
    .rst_out_n (rst_cfg_sync_n)
  );

endmodule
