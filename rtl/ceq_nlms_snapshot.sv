module ceq_nlms_snapshot (
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          scan_en,
  input  logic                                          load,
  input  logic                                          rotate,
  input  logic [ceq_pkg::TILES-1:0][2*ceq_pkg::CORR_W-1:0] lane_in,
  output logic [ceq_pkg::TILES-1:0][2*ceq_pkg::CORR_W-1:0] tail
);

  localparam int DEPTH = 16;
  localparam int WORD_W = 2 * ceq_pkg::CORR_W;

  // each lane is a ring of 16 words loaded from index 0, so the tail holds
  // index 0 after the load and each rotation moves it on by one
  for (genvar k = 0; k < ceq_pkg::TILES; k++) begin : g_lane
    logic                           lane_clk;
    logic [DEPTH-1:0][WORD_W-1:0]   word;

    ceq_clock_gate u_lane_gate (
      .clk         (clk),
      .reset_n     (rst_n),
      .enable      (load | rotate),
      .test_enable (scan_en),
      .gclk        (lane_clk)
    );

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= {word[DEPTH-2:0], load ? lane_in[k] : word[DEPTH-1]};
      end
    end

    assign tail[k] = word[DEPTH-1];
  end

endmodule
