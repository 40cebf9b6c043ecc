module corr_with_sequencer
  import ceq_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               chip_done,
  input  logic                               init_busy,
  input  logic                               swap_ready,
  input  logic [3:0]                         out_scale,
  input  logic [1:0][1:0]                    pilot_chip,
  input  logic                               pilot_on,
  input  logic                               window_reload,
  input  logic                               adapt_en,
  input  logic [TILES-1:0][3:0][3:0][23:0]   line_tap,
  output logic                               array_rd_en,
  output logic [5:0]                         array_rd_addr,
  output logic                               line_shift,
  output logic [1:0]                         reload_frame,
  output logic [INFO_W-1:0]                  frame_info,
  output logic                               sym_end,
  output logic                               sym_update,
  output logic [1:0]                         sym_pilot_index,
  output logic                               sym_latch,
  output logic                               swap_done,
  output logic [23:0]                        last_swap,
  output logic                               active_set,
  output logic                               backlog_set,
  output logic                               swap_late,
  output logic [23:0]                        chip_count,
  output logic                               corr_valid,
  output logic [3:0]                         corr_idx,
  output logic [TILES-1:0][41:0]             corr_data
);

  // frame sequencer and tap correlators, wired as in the top level and the filter array
  logic        frame_run;
  logic [5:0]  frame_cycle;
  logic [23:0] frame_chip;
  logic        corr_dump;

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

  ceq_tap_corr u_tap_corr (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .frame_run    (frame_run),
    .frame_cycle  (frame_cycle),
    .symbol_start (frame_info[7:0] == 8'd0),
    .pilot_frame  (frame_info[29]),
    .pilot_chip   (frame_info[33:30]),
    .line_tap     (line_tap),
    .corr_dump    (corr_dump),
    .corr_valid   (corr_valid),
    .corr_idx     (corr_idx),
    .corr_data    (corr_data)
  );

endmodule
