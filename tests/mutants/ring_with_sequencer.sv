module ring_with_sequencer
  import ceq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic                  entry_valid,
  input  logic [1:0]            entry_pos,
  input  logic [2*SAMPLE_W-1:0] sample,
  input  logic [7:0]            window,
  input  logic                  init_busy,
  input  logic                  swap_ready,
  input  logic [3:0]            out_scale,
  input  logic [1:0][1:0]       pilot_chip,
  input  logic                  pilot_on,
  input  logic                  window_reload,
  input  logic                  adapt_en,
  output logic                  ring_ready,
  output logic [4*SAMPLE_W-1:0] line_word,
  output logic                  frame_run,
  output logic [5:0]            frame_cycle,
  output logic [23:0]           frame_chip,
  output logic                  array_rd_en,
  output logic [5:0]            array_rd_addr,
  output logic                  line_shift,
  output logic                  corr_dump,
  output logic [INFO_W-1:0]     frame_info,
  output logic                  sym_end,
  output logic                  sym_update,
  output logic [1:0]            sym_pilot_index,
  output logic                  sym_latch,
  output logic                  swap_done,
  output logic [23:0]           last_swap,
  output logic                  active_set,
  output logic                  backlog_set,
  output logic                  swap_late,
  output logic [23:0]           chip_count
);

  // frame sequencer, ring control and one carrier-0 ring, wired as in the top level
  logic [1:0] reload_frame;
  logic       chip_done;
  logic [1:0] load_even;
  logic [1:0] load_odd;
  logic       write_now;
  logic [7:0] write_address;
  logic       read_load;
  logic [9:0] read_base;
  logic       read_drive;
  logic       history;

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

  ceq_ring_ctrl u_ring_ctrl (
    .clk           (clk),
    .rst_n         (rst_n),
    .entry_valid   (entry_valid),
    .entry_pos     (entry_pos),
    .frame_run     (frame_run),
    .frame_cycle   (frame_cycle),
    .frame_chip    (frame_chip[8:0]),
    .reload_frame  (reload_frame),
    .load_even     (load_even),
    .load_odd      (load_odd),
    .ring_ready    (ring_ready),
    .write_now     (write_now),
    .write_address (write_address),
    .read_load     (read_load),
    .read_base     (read_base),
    .read_drive    (read_drive),
    .history       (history),
    .chip_done     (chip_done)
  );

  ceq_ring u_ring (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .sample        (sample),
    .load_even     (load_even[0]),
    .load_odd      (load_odd[0]),
    .write_now     (write_now),
    .write_address (write_address),
    .read_load     (read_load),
    .read_base     (read_base),
    .read_drive    (read_drive),
    .history       (history),
    .window        (window),
    .line_word     (line_word)
  );

endmodule
