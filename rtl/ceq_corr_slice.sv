module ceq_corr_slice (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [3:0][3:0][23:0] line_tap,
  input  logic [1:0][1:0]       pilot_chip,
  input  logic                  clear_next,
  input  logic                  corr_acc,
  input  logic                  corr_dump,
  output logic [41:0]           lane_data
);

  logic              acc_clk;
  logic              lane_clk;
  logic [3:0][1:0]   pilot_reg;
  logic              clear;
  logic              readout;
  logic [3:0]        readout_idx;
  logic [15:0][20:0] acc_i;
  logic [15:0][20:0] acc_q;
  logic [15:0][20:0] next_i;
  logic [15:0][20:0] next_q;

  // The pilot chip is stable from cycle 0 of the frame, so a copy for each line,
  // taken every cycle, holds that frame's chip at the accumulate and keeps the
  // fan-out of the port off the accumulator paths.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_reg <= '0;
      clear <= 1'b0;
    end else begin
      for (int line = 0; line < 4; line++) begin
        pilot_reg[line] <= pilot_chip[line / 2];
      end
      clear <= clear_next;
    end
  end

  // x * conj(p) is a sum of +/-I and +/-Q, so each negation is an inversion plus a
  // carry into the accumulator adder. The clear comes in cycle 31 of the first frame
  // of a symbol, so the symbol's first accumulate adds to zero.
  for (genvar index = 0; index < 16; index++) begin : g_corr
    logic [20:0] sample_i;
    logic [20:0] sample_q;
    logic [20:0] sum_i;
    logic [20:0] sum_q;
    logic        negate_i;
    logic        negate_q;

    assign sample_i = {{9{line_tap[index / 4][index % 4][23]}}, line_tap[index / 4][index % 4][23:12]};
    assign sample_q = {{9{line_tap[index / 4][index % 4][11]}}, line_tap[index / 4][index % 4][11:0]};
    assign negate_i = pilot_reg[index / 4][0];
    assign negate_q = pilot_reg[index / 4][1];
    assign sum_i = acc_i[index] + (sample_i ^ {21{negate_i}}) + (sample_q ^ {21{negate_q}}) + {20'd0, negate_i} + {20'd0, negate_q};
    assign sum_q = acc_q[index] + (sample_q ^ {21{negate_i}}) + (sample_i ^ {21{~negate_q}}) + {20'd0, negate_i} + {20'd0, ~negate_q};
    assign next_i[index] = clear ? '0 : sum_i;
    assign next_q[index] = clear ? '0 : sum_q;
  end

  // accumulators
  ceq_clock_gate u_acc_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (corr_acc | clear),
    .test_enable (scan_en),
    .gclk        (acc_clk)
  );

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_i <= '0;
      acc_q <= '0;
    end else begin
      acc_i <= next_i;
      acc_q <= next_q;
    end
  end

  // Each slice counts its own readout, so the lane mux select comes from a local
  // register and not across the array.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout <= 1'b0;
      readout_idx <= '0;
    end else begin
      readout <= corr_dump | (readout & ~&readout_idx);
      readout_idx <= readout ? readout_idx + 4'd1 : 4'd0;
    end
  end

  // readout lane
  ceq_clock_gate u_lane_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (readout),
    .test_enable (scan_en),
    .gclk        (lane_clk)
  );

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_data <= '0;
    end else begin
      lane_data <= {acc_i[readout_idx], acc_q[readout_idx]};
    end
  end

endmodule
