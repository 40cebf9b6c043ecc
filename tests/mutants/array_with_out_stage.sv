module array_with_out_stage
  import ceq_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           chip_done,
  input  logic                           init_busy,
  input  logic                           swap_ready,
  input  logic [3:0]                     out_scale,
  input  logic [1:0][1:0]                pilot_chip,
  input  logic                           pilot_on,
  input  logic                           window_reload,
  input  logic                           adapt_en,
  input  logic [BANKS-1:0][63:0]         bank_rdata,
  input  logic [3:0][47:0]               line_word,
  output logic                           array_rd_en,
  output logic [5:0]                     array_rd_addr,
  output logic [1:0]                     reload_frame,
  output logic                           sym_end,
  output logic                           sym_update,
  output logic [1:0]                     sym_pilot_index,
  output logic                           sym_latch,
  output logic                           swap_done,
  output logic [23:0]                    last_swap,
  output logic                           active_set,
  output logic                           backlog_set,
  output logic                           swap_late,
  output logic [23:0]                    chip_count,
  output logic [23:0]                    frame_chip,
  input  logic                           chip_ready,
  output logic                           chip_valid,
  output logic [CHIP_W-1:0]              chip_i,
  output logic [CHIP_W-1:0]              chip_q,
  output logic [1:0]                     chip_tag,
  output logic                           drop_set,
  output logic                           despread_valid,
  output logic                           despread_pilot,
  output logic [3:0][2*ERROR_W-1:0]      despread,
  output logic                           corr_valid,
  output logic [3:0]                     corr_idx,
  output logic [TILES-1:0][41:0]         corr_data
);

  // frame sequencer, filter array and output stage, wired as in the top level
  logic              sum_valid;
  logic [1:0]        sum_cs;
  logic [SUM_W-1:0]  sum_i;
  logic [SUM_W-1:0]  sum_q;
  logic [INFO_W-1:0] sum_info;
  logic              frame_run;
  logic [5:0]        frame_cycle;
  logic              line_shift;
  logic              corr_dump;
  logic [INFO_W-1:0] frame_info;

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

  ceq_filter_array u_filter_array (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .frame_run   (frame_run),
    .frame_cycle (frame_cycle),
    .frame_info  (frame_info),
    .bank_rdata  (bank_rdata),
    .line_word   (line_word),
    .line_shift  (line_shift),
    .corr_dump   (corr_dump),
    .sum_valid   (sum_valid),
    .sum_cs      (sum_cs),
    .sum_i       (sum_i),
    .sum_q       (sum_q),
    .sum_info    (sum_info),
    .corr_valid  (corr_valid),
    .corr_idx    (corr_idx),
    .corr_data   (corr_data)
  );

  ceq_out_stage u_out_stage (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .sum_valid      (sum_valid),
    .sum_cs         (sum_cs),
    .sum_i          (sum_i),
    .sum_q          (sum_q),
    .sum_info       (sum_info),
    .chip_valid     (chip_valid),
    .chip_i         (chip_i),
    .chip_q         (chip_q),
    .chip_tag       (chip_tag),
    .chip_ready     (chip_ready),
    .drop_set       (drop_set),
    .despread_valid (despread_valid),
    .despread_pilot (despread_pilot),
    .despread       (despread)
  );

endmodule
