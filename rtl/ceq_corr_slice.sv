module ceq_corr_slice (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [3:0][3:0][23:0] line_tap,
  input  logic [1:0][1:0]       pilot_chip,
  input  logic                  step_next,
  input  logic [3:0]            step_index_next,
  input  logic                  step_pilot_next,
  input  logic                  step_first_next,
  input  logic                  corr_dump,
  output logic [41:0]           lane_data
);

  logic                     step;
  logic [3:0]               step_index;
  logic                     step_pilot;
  logic                     step_first;
  logic [1:0]               step_negate;
  logic [23:0]              sample;
  logic signed [13:0]       sample_i;
  logic signed [13:0]       sample_q;
  logic signed [13:0]       term_next_i;
  logic signed [13:0]       term_next_q;
  logic signed [13:0]       term_i;
  logic signed [13:0]       term_q;
  logic [20:0]              base_next_i;
  logic [20:0]              base_next_q;
  logic [20:0]              base_i;
  logic [20:0]              base_q;
  logic                     add;
  logic [3:0]               add_index;
  logic                     write;
  logic [3:0]               write_index;
  logic [20:0]              sum_i;
  logic [20:0]              sum_q;
  logic [15:0][20:0]        acc_i;
  logic [15:0][20:0]        acc_q;
  logic                     readout;
  logic [3:0]               readout_idx;
  logic                     step_clk;
  logic                     term_clk;
  logic                     sum_clk;
  logic                     lane_clk;

  // step registers
  // Correlator i is stepped in cycle i of the frame, while the tap lines hold. The
  // pilot chip of the line's carrier is taken with the step.
  ceq_clock_gate u_step_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (step_next),
    .test_enable (scan_en),
    .gclk        (step_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 1'b0;
      add <= 1'b0;
      write <= 1'b0;
    end else begin
      step <= step_next;
      add <= step & (step_pilot | step_first);
      write <= add;
    end
  end

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_index <= '0;
      step_pilot <= 1'b0;
      step_first <= 1'b0;
      step_negate <= '0;
    end else begin
      step_index <= step_index_next;
      step_pilot <= step_pilot_next;
      step_first <= step_first_next;
      step_negate <= pilot_chip[step_index_next[3]];
    end
  end

  // term select
  assign sample = line_tap[step_index[3:2]][step_index[1:0]];
  assign sample_i = 14'(signed'(sample[23:12]));
  assign sample_q = 14'(signed'(sample[11:0]));

  // x * conj(p) for p = (1 - 2 bI) + j (1 - 2 bQ); a frame off the pilot adds nothing
  always_comb begin
    term_next_i = '0;
    term_next_q = '0;
    if (step_pilot) begin
      term_next_i = (step_negate[0] ? -sample_i : sample_i) + (step_negate[1] ? -sample_q : sample_q);
      term_next_q = (step_negate[0] ? -sample_q : sample_q) + (step_negate[1] ? sample_i : -sample_i);
    end
  end

  // The accumulator is read two cycles ahead of its write, which is safe because each
  // correlator steps once a frame. The first chip of a symbol starts from zero.
  assign base_next_i = step_first ? '0 : acc_i[step_index];
  assign base_next_q = step_first ? '0 : acc_q[step_index];

  ceq_clock_gate u_term_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (step),
    .test_enable (scan_en),
    .gclk        (term_clk)
  );

  always_ff @(posedge term_clk or negedge rst_n) begin
    if (!rst_n) begin
      add_index <= '0;
      term_i <= '0;
      term_q <= '0;
      base_i <= '0;
      base_q <= '0;
    end else begin
      add_index <= step_index;
      term_i <= term_next_i;
      term_q <= term_next_q;
      base_i <= base_next_i;
      base_q <= base_next_q;
    end
  end

  // shared accumulate
  // The sum is registered once before it fans out to the sixteen accumulators.
  ceq_clock_gate u_sum_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (add),
    .test_enable (scan_en),
    .gclk        (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      sum_i <= '0;
      sum_q <= '0;
    end else begin
      write_index <= add_index;
      sum_i <= base_i + 21'(term_i);
      sum_q <= base_q + 21'(term_q);
    end
  end

  // accumulators
  for (genvar index = 0; index < 16; index++) begin : g_corr
    logic        acc_clk;
    logic [20:0] corr_i;
    logic [20:0] corr_q;

    ceq_clock_gate u_acc_gate (
      .clk         (clk),
      .reset_n     (rst_n),
      .enable      (write & (write_index == 4'(index))),
      .test_enable (scan_en),
      .gclk        (acc_clk)
    );

    always_ff @(posedge acc_clk or negedge rst_n) begin
      if (!rst_n) begin
        corr_i <= '0;
        corr_q <= '0;
      end else begin
        corr_i <= sum_i;
        corr_q <= sum_q;
      end
    end

    assign acc_i[index] = corr_i;
    assign acc_q[index] = corr_q;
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

  // The readout of entry i ends in cycle 33 + 1 + i of the last frame, and the next
  // frame writes entry i no earlier than its cycle i + 3, at least 6 cycles after
  // that frame's cycle 33, so a write never passes the readout.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(readout && write && (write_index > readout_idx)));
    end
  end

endmodule
