module regs_with_reset_sync (
  input  logic            clk_cfg,
  input  logic            rst_cfg_n,
  input  logic [15:0]     cfg_addr,
  input  logic [31:0]     cfg_wdata,
  input  logic            cfg_write,
  input  logic            cfg_req,
  output logic [31:0]     cfg_rdata,
  output logic            cfg_ack,

  input  logic            clk_core,
  input  logic            rst_core_n,
  input  logic            scan_en,
  input  logic            test_mode,
  output logic            rst_cfg_sync_n,
  output logic            rst_core_sync_n,

  input  logic            sym_latch,
  input  logic [23:0]     chip_count,
  input  logic [23:0]     last_swap,
  input  logic            backlog_set,
  input  logic            swap_late,
  input  logic            smp_ovf,
  input  logic            seq_err_set,
  input  logic            drop_set,
  input  logic            clip_set,
  input  logic [1:0]      clip_cs,

  input  logic            pilot_en,
  input  logic            pilot_on,
  output logic            pilot_arm,
  output logic            pilot_disarm,
  output logic [15:0]     start_symbol,
  output logic [7:0]      start_word,

  input  logic            init_busy,
  input  logic            pass_busy,
  input  logic [3:0][39:0] error,
  output logic            wacc_req,
  output logic            wacc_we,
  output logic [7:0]      wacc_index,
  output logic [27:0]     wacc_wdata,
  input  logic            wacc_done,
  input  logic [27:0]     wacc_rdata,

  output logic            adapt_en,
  output logic [3:0]      out_scale,
  output logic [31:0]     mu,
  output logic [15:0]     ref_level,
  output logic [3:0][7:0] window,
  output logic            window_reload
);

  // the register file behind the reset synchronizers of its two clocks, wired as in
  // ceq_clk_rst and the top level
  ceq_reset_sync u_core_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_sync_n)
  );

  ceq_reset_sync u_cfg_sync (
    .clk       (clk_cfg),
    .rst_in_n  (rst_cfg_n),
    .test_mode (test_mode),
    .rst_out_n (rst_cfg_sync_n)
  );

  // implicit connections, because releases before 1.2 have no saturation count inputs
  ceq_regs u_regs (
    .rst_cfg_n  (rst_cfg_sync_n),
    .rst_core_n (rst_core_sync_n),
    .*
  );

endmodule
