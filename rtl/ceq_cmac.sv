module ceq_cmac (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               active,
  input  logic               group_first,
  input  logic [23:0]        sample,
  input  logic [27:0]        weight,
  output logic signed [28:0] acc_i,
  output logic signed [28:0] acc_q
);

  logic               input_clk;
  logic               acc_clk;
  logic [23:0]        sample_reg;
  logic [27:0]        weight_reg;
  logic               input_valid;
  logic               input_first;
  logic               product_valid;
  logic               product_first;
  logic               term_valid;
  logic               term_first;
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic signed [13:0] weight_i;
  logic signed [13:0] weight_q;
  logic signed [24:0] product_ii;
  logic signed [24:0] product_qq;
  logic signed [24:0] product_iq;
  logic signed [24:0] product_qi;
  logic signed [25:0] term_i;
  logic signed [25:0] term_q;
  logic signed [28:0] acc_base_i;
  logic signed [28:0] acc_base_q;

  // operand registers
  ceq_clock_gate u_input_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (active),
    .test_enable (scan_en),
    .gclk        (input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_reg <= '0;
      weight_reg <= '0;
    end else begin
      sample_reg <= sample;
      weight_reg <= weight;
    end
  end

  // stage flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_first <= 1'b0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
      term_valid <= 1'b0;
      term_first <= 1'b0;
    end else begin
      input_valid <= active;
      input_first <= group_first;
      product_valid <= input_valid;
      product_first <= input_first;
      term_valid <= product_valid;
      term_first <= product_first;
    end
  end

  // operand fields
  assign sample_i = sample_reg[23:12];
  assign sample_q = sample_reg[11:0];
  assign weight_i = weight_reg[27:14];
  assign weight_q = weight_reg[13:0];

  // The four real products of conj(w) * x are registered apart, and their sums for
  // each part are registered before the accumulator. The product and term registers
  // run every cycle, and their operands hold outside the active cycles, so they do
  // not toggle there.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_ii <= '0;
      product_qq <= '0;
      product_iq <= '0;
      product_qi <= '0;
    end else begin
      product_ii <= weight_i * sample_i;
      product_qq <= weight_q * sample_q;
      product_iq <= weight_i * sample_q;
      product_qi <= weight_q * sample_i;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_i <= '0;
      term_q <= '0;
    end else begin
      term_i <= product_ii + product_qq;
      term_q <= product_iq - product_qi;
    end
  end

  // accumulators
  ceq_clock_gate u_acc_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (term_valid),
    .test_enable (scan_en),
    .gclk        (acc_clk)
  );

  assign acc_base_i = term_first ? '0 : acc_i;
  assign acc_base_q = term_first ? '0 : acc_q;

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_i <= '0;
      acc_q <= '0;
    end else begin
      acc_i <= acc_base_i + 29'(term_i);
      acc_q <= acc_base_q + 29'(term_q);
    end
  end

endmodule
