module ceq_nlms_cmul #(
  parameter int TAG_W = 9
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     in_valid,
  input  logic                     in_energy,
  input  logic [TAG_W-1:0]         in_tag,
  input  logic signed [20:0]       x_rr,
  input  logic signed [25:0]       y_rr,
  input  logic signed [20:0]       x_ii,
  input  logic signed [20:0]       y_ii,
  input  logic signed [20:0]       x_ri,
  input  logic signed [20:0]       y_ri,
  input  logic signed [20:0]       x_ir,
  input  logic signed [25:0]       y_ir,
  output logic                     out_valid,
  output logic [TAG_W-1:0]         out_tag,
  output logic signed [47:0]       prod_r,
  output logic signed [47:0]       prod_i
);

  logic                   operand_valid;
  logic                   operand_energy;
  logic [TAG_W-1:0]       operand_tag;
  logic signed [20:0]     a_rr;
  logic signed [25:0]     b_rr;
  logic signed [20:0]     a_ii;
  logic signed [20:0]     b_ii;
  logic signed [20:0]     a_ri;
  logic signed [20:0]     b_ri;
  logic signed [20:0]     a_ir;
  logic signed [25:0]     b_ir;
  logic                   operand_clk;

  logic                   partial_valid;
  logic                   partial_energy;
  logic [TAG_W-1:0]       partial_tag;
  logic signed [37:0]     low_rr;
  logic signed [35:0]     high_rr;
  logic signed [32:0]     low_ii;
  logic signed [30:0]     high_ii;
  logic signed [32:0]     low_ri;
  logic signed [30:0]     high_ri;
  logic signed [37:0]     low_ir;
  logic signed [35:0]     high_ir;
  logic                   partial_clk;

  logic signed [47:0]     term_ii_low;
  logic signed [47:0]     term_ii_high;
  logic signed [47:0]     sum_r;
  logic signed [47:0]     sum_i;
  logic                   product_clk;

  // operand registers
  ceq_clock_gate u_operand_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_energy <= 1'b0;
      operand_tag <= '0;
      a_rr <= '0;
      b_rr <= '0;
      a_ii <= '0;
      b_ii <= '0;
      a_ri <= '0;
      b_ri <= '0;
      a_ir <= '0;
      b_ir <= '0;
    end else begin
      operand_energy <= in_energy;
      operand_tag <= in_tag;
      a_rr <= x_rr;
      b_rr <= y_rr;
      a_ii <= x_ii;
      b_ii <= y_ii;
      a_ri <= x_ri;
      b_ri <= y_ri;
      a_ir <= x_ir;
      b_ir <= y_ir;
    end
  end

  // partial products, the first operand split at bit 11
  ceq_clock_gate u_partial_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gclk        (partial_clk)
  );

  always_ff @(posedge partial_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_energy <= 1'b0;
      partial_tag <= '0;
      low_rr <= '0;
      high_rr <= '0;
      low_ii <= '0;
      high_ii <= '0;
      low_ri <= '0;
      high_ri <= '0;
      low_ir <= '0;
      high_ir <= '0;
    end else begin
      partial_energy <= operand_energy;
      partial_tag <= operand_tag;
      low_rr <= $signed({1'b0, a_rr[10:0]}) * b_rr;
      high_rr <= $signed(a_rr[20:11]) * b_rr;
      low_ii <= $signed({1'b0, a_ii[10:0]}) * b_ii;
      high_ii <= $signed(a_ii[20:11]) * b_ii;
      low_ri <= $signed({1'b0, a_ri[10:0]}) * b_ri;
      high_ri <= $signed(a_ri[20:11]) * b_ri;
      low_ir <= $signed({1'b0, a_ir[10:0]}) * b_ir;
      high_ir <= $signed(a_ir[20:11]) * b_ir;
    end
  end

  // product sums, with the ii term added for energy
  assign term_ii_low = partial_energy ? 48'(low_ii) : ~48'(low_ii);
  assign term_ii_high = partial_energy ? (48'(high_ii) <<< 11) : ~(48'(high_ii) <<< 11);
  assign sum_r = (48'(high_rr) <<< 11) + 48'(low_rr) + term_ii_high + term_ii_low + {46'd0, ~partial_energy, 1'b0};
  assign sum_i = (48'(high_ri) <<< 11) + 48'(low_ri) + (48'(high_ir) <<< 11) + 48'(low_ir);

  ceq_clock_gate u_product_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (partial_valid),
    .test_enable (scan_en),
    .gclk        (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_tag <= '0;
      prod_r <= '0;
      prod_i <= '0;
    end else begin
      out_tag <= partial_tag;
      prod_r <= sum_r;
      prod_i <= sum_i;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      partial_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      operand_valid <= in_valid;
      partial_valid <= operand_valid;
      out_valid <= partial_valid;
    end
  end

endmodule
