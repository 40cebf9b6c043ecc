module regs_with_sequencer
  import ceq_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            clk_cfg,
  input  logic            rst_cfg_n,
  input  logic [15:0]     cfg_addr,
  input  logic [31:0]     cfg_wdata,
  input  logic            cfg_write,
  input  logic            cfg_req,
  output logic [31:0]     cfg_rdata,
  output logic            cfg_ack,
  input  logic            chip_done,
  input  logic            init_busy,
  input  logic            swap_ready,
  input  logic [1:0][1:0] pilot_chip,
  input  logic            pilot_on,
  input  logic            pilot_en,
  input  logic            smp_ovf,
  input  logic            seq_err_set,
  input  logic            drop_set,
  input  logic            clip_set,
  input  logic [1:0]      clip_cs,
  input  logic            pass_busy,
  input  logic [3:0][39:0] error,
  input  logic            wacc_done,
  input  logic [27:0]     wacc_rdata,
  output logic            pilot_arm,
  output logic            pilot_disarm,
  output logic [15:0]     start_symbol,
  output logic [7:0]      start_word,
  output logic            wacc_req,
  output logic            wacc_we,
  output logic [7:0]      wacc_index,
  output logic [27:0]     wacc_wdata,
  output logic [31:0]     mu,
  output logic [15:0]     ref_level,
  output logic [3:0][7:0] window,
  output logic            frame_run,
  output logic [5:0]      frame_cycle,
  output logic [23:0]     frame_chip,
  output logic            array_rd_en,
  output logic [5:0]      array_rd_addr,
  output logic            line_shift,
  output logic [1:0]      reload_frame,
  output logic            corr_dump,
  output logic [INFO_W-1:0] frame_info,
  output logic            sym_end,
  output logic            sym_update,
  output logic [1:0]      sym_pilot_index,
  output logic            swap_done,
  output logic            active_set
);

  // register file and frame sequencer, wired as in the top level
  logic        sym_latch;
  logic [23:0] chip_count;
  logic [23:0] last_swap;
  logic        backlog_set;
  logic        swap_late;
  logic        adapt_en;
  logic [3:0]  out_scale;
  logic        window_reload;

  // the clip ports came with release 1.2, so the other ports connect by name
  // and the wrapper reads the RTL of either release
  ceq_regs u_regs (
    .clk_core   (clk),
    .rst_core_n (rst_n),
    .*
  );

  ceq_frame_ctrl u_frame_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .chip_done       (chip_done),
    .init_busy       (init_busy),
    .swap_ready      (swap_ready),
    .out_scale       (out_scale),
    .pilot_chip      (pilot_chip),
    .pilot_on        (pilot_on),
    .window_reload   (window_reload),
    .adapt_en        (adapt_en),
    .frame_run       (frame_run),
    .frame_cycle     (frame_cycle),
    .frame_chip      (frame_chip),
    .array_rd_en     (array_rd_en),
    .array_rd_addr   (array_rd_addr),
    .line_shift      (line_shift),
    .reload_frame    (reload_frame),
    .corr_dump       (corr_dump),
    .frame_info      (frame_info),
    .sym_end         (sym_end),
    .sym_update      (sym_update),
    .sym_pilot_index (sym_pilot_index),
    .sym_latch       (sym_latch),
    .swap_done       (swap_done),
    .last_swap       (last_swap),
    .active_set      (active_set),
    .backlog_set     (backlog_set),
    .swap_late       (swap_late),
    .chip_count      (chip_count)
  );

endmodule
