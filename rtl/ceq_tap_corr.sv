module ceq_tap_corr (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,
  input  logic                                      frame_run,
  input  logic [5:0]                                frame_cycle,
  input  logic                                      symbol_start,
  input  logic                                      pilot_frame,
  input  logic [1:0][1:0]                           pilot_chip,
  input  logic [ceq_pkg::TILES-1:0][3:0][3:0][23:0] line_tap,
  input  logic                                      corr_dump,
  output logic                                      corr_valid,
  output logic [3:0]                                corr_idx,
  output logic [ceq_pkg::TILES-1:0][41:0]           corr_data
);

  logic       step_next;
  logic       readout;
  logic [3:0] readout_idx;

  // Cycles 0 to 15 of every frame step the correlators one at a time. A pilot frame
  // adds its terms, and the first frame of a symbol restarts from zero in any case.
  assign step_next = frame_run & (frame_cycle[5:4] == 2'd0);

  // lane valid and index
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout <= 1'b0;
      readout_idx <= '0;
      corr_valid <= 1'b0;
      corr_idx <= '0;
    end else begin
      readout <= corr_dump | (readout & ~&readout_idx);
      readout_idx <= readout ? readout_idx + 4'd1 : 4'd0;
      corr_valid <= readout;
      corr_idx <= readout_idx;
    end
  end

  for (genvar k = 0; k < ceq_pkg::TILES; k++) begin : g_slice
    ceq_corr_slice u_slice (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .line_tap        (line_tap[k]),
      .pilot_chip      (pilot_chip),
      .step_next       (step_next),
      .step_index_next (frame_cycle[3:0]),
      .step_pilot_next (pilot_frame),
      .step_first_next (symbol_start),
      .corr_dump       (corr_dump),
      .lane_data       (corr_data[k])
    );
  end

endmodule
