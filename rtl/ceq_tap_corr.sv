module ceq_tap_corr (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,
  input  logic                                      frame_run,
  input  logic [5:0]                                frame_cycle,
  input  logic                                      symbol_start,
  input  logic [1:0][1:0]                           pilot_chip,
  input  logic [ceq_pkg::TILES-1:0][3:0][3:0][23:0] line_tap,
  input  logic                                      corr_acc,
  input  logic                                      corr_dump,
  output logic                                      corr_valid,
  output logic [3:0]                                corr_idx,
  output logic [ceq_pkg::TILES-1:0][41:0]           corr_data
);

  logic       clear_next;
  logic       readout;
  logic [3:0] readout_idx;

  // The accumulators are cleared in cycle 31 of the first frame of every symbol,
  // after the readout of the previous symbol has ended.
  assign clear_next = frame_run & (frame_cycle == 6'd30) & symbol_start;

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
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .line_tap    (line_tap[k]),
      .pilot_chip  (pilot_chip),
      .clear_next  (clear_next),
      .corr_acc    (corr_acc),
      .corr_dump   (corr_dump),
      .lane_data   (corr_data[k])
    );
  end

endmodule
