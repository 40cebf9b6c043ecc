module tile_with_sequencer
  import ceq_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    chip_done,
  input  logic                    init_busy,
  input  logic                    swap_ready,
  input  logic [3:0]              out_scale,
  input  logic [1:0][1:0]         pilot_chip,
  input  logic                    pilot_on,
  input  logic                    window_reload,
  input  logic                    adapt_en,
  input  logic [3:0][1:0][23:0]   shift_in,
  input  logic [27:0]             weight,
  output logic                    frame_run,
  output logic [5:0]              frame_cycle,
  output logic [1:0]              reload_frame,
  output logic                    corr_dump,
  output logic [INFO_W-1:0]       frame_info,
  output logic                    sym_end,
  output logic                    sym_update,
  output logic                    sym_latch,
  output logic                    swap_done,
  output logic [23:0]             chip_count,
  output logic [3:0][3:0][23:0]   line_tap
);

  // frame sequencer and one tile, wired as in the top level and the filter
  // array, with the tile's shift input free
  logic        line_shift;
  logic [23:0] frame_chip;
  logic        array_rd_en;
  logic [5:0]  array_rd_addr;
  logic [1:0]  sym_pilot_index;
  logic [23:0] last_swap;
  logic        active_set;
  logic        backlog_set;
  logic        swap_late;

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

  // active cycle decode and tap select
  logic        active;
  logic        group_first;
  logic [4:0]  cycle_next;
  logic [3:0]  next_select;
  logic [28:0] tile_sum_i;
  logic [28:0] tile_sum_q;

  assign active = frame_run & ~frame_cycle[5];
  assign group_first = frame_cycle[2:0] == 3'd0;
  assign cycle_next = frame_cycle[4:0] + 5'd1;
  assign next_select = (active & (frame_cycle[4:0] != 5'd31)) ? {cycle_next[4], cycle_next[2], cycle_next[1:0]} : 4'd0;

  ceq_filter_tile u_tile (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .line_shift  (line_shift),
    .shift_in    (shift_in),
    .active      (active),
    .group_first (group_first),
    .next_select (next_select),
    .weight      (weight),
    .line_tap    (line_tap),
    .acc_i       (tile_sum_i),
    .acc_q       (tile_sum_q)
  );

endmodule
