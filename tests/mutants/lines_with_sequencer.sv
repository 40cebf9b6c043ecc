module lines_with_sequencer
  import ceq_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic                   entry_valid,
  input  logic [1:0]             entry_pos,
  input  logic [47:0]            entry_data,
  input  logic [3:0][7:0]        window,
  input  logic                   init_busy,
  input  logic                   swap_ready,
  input  logic [3:0]             out_scale,
  input  logic [1:0][1:0]        pilot_chip,
  input  logic                   pilot_on,
  input  logic                   window_reload,
  input  logic                   adapt_en,
  input  logic [BANKS-1:0][63:0] bank_rdata,
  output logic                   ring_ready,
  output logic                   array_rd_en,
  output logic [5:0]             array_rd_addr,
  output logic                   sym_end,
  output logic                   sym_update,
  output logic [1:0]             sym_pilot_index,
  output logic                   sym_latch,
  output logic                   swap_done,
  output logic [23:0]            last_swap,
  output logic                   active_set,
  output logic                   backlog_set,
  output logic                   swap_late,
  output logic [23:0]            chip_count,
  output logic                   sum_valid,
  output logic [1:0]             sum_cs,
  output logic [SUM_W-1:0]       sum_i,
  output logic [SUM_W-1:0]       sum_q,
  output logic [INFO_W-1:0]      sum_info,
  output logic                   corr_valid,
  output logic [3:0]             corr_idx,
  output logic [TILES-1:0][41:0] corr_data
);

  // frame sequencer, ring control, the four rings and the filter array, wired as in the top level
  logic              frame_run;
  logic [5:0]        frame_cycle;
  logic [23:0]       frame_chip;
  logic              line_shift;
  logic [1:0]        reload_frame;
  logic              corr_dump;
  logic [INFO_W-1:0] frame_info;
  logic              chip_done;
  logic [1:0]        load_even;
  logic [1:0]        load_odd;
  logic              write_now;
  logic [7:0]        write_address;
  logic              read_load;
  logic [9:0]        read_base;
  logic              read_drive;
  logic              history;
  logic [3:0][47:0]  line_word;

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

  ceq_ring u_ring_c0a0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .sample        (entry_data[23:0]),
    .load_even     (load_even[0]),
    .load_odd      (load_odd[0]),
    .write_now     (write_now),
    .write_address (write_address),
    .read_load     (read_load),
    .read_base     (read_base),
    .read_drive    (read_drive),
    .history       (history),
    .window        (window[0]),
    .line_word     (line_word[0])
  );

  ceq_ring u_ring_c0a1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .sample        (entry_data[47:24]),
    .load_even     (load_even[0]),
    .load_odd      (load_odd[0]),
    .write_now     (write_now),
    .write_address (write_address),
    .read_load     (read_load),
    .read_base     (read_base),
    .read_drive    (read_drive),
    .history       (history),
    .window        (window[1]),
    .line_word     (line_word[1])
  );

  ceq_ring u_ring_c1a0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .sample        (entry_data[23:0]),
    .load_even     (load_even[1]),
    .load_odd      (load_odd[1]),
    .write_now     (write_now),
    .write_address (write_address),
    .read_load     (read_load),
    .read_base     (read_base),
    .read_drive    (read_drive),
    .history       (history),
    .window        (window[2]),
    .line_word     (line_word[2])
  );

  ceq_ring u_ring_c1a1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .sample        (entry_data[47:24]),
    .load_even     (load_even[1]),
    .load_odd      (load_odd[1]),
    .write_now     (write_now),
    .write_address (write_address),
    .read_load     (read_load),
    .read_base     (read_base),
    .read_drive    (read_drive),
    .history       (history),
    .window        (window[3]),
    .line_word     (line_word[3])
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

endmodule
