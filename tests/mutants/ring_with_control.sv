module ring_with_control
  import ceq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic                  entry_valid,
  input  logic [1:0]            entry_pos,
  input  logic [2*SAMPLE_W-1:0] sample,
  input  logic                  frame_run,
  input  logic [5:0]            frame_cycle,
  input  logic [8:0]            frame_chip,
  input  logic [1:0]            reload_frame,
  input  logic [7:0]            window,
  output logic                  ring_ready,
  output logic                  chip_done,
  output logic [4*SAMPLE_W-1:0] line_word
);

  // ring control and one carrier-0 ring, wired as in the top level
  logic [1:0] load_even;
  logic [1:0] load_odd;
  logic       write_now;
  logic [7:0] write_address;
  logic       read_load;
  logic [9:0] read_base;
  logic       read_drive;
  logic       history;

  ceq_ring_ctrl u_ring_ctrl (
    .clk           (clk),
    .rst_n         (rst_n),
    .entry_valid   (entry_valid),
    .entry_pos     (entry_pos),
    .frame_run     (frame_run),
    .frame_cycle   (frame_cycle),
    .frame_chip    (frame_chip),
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
