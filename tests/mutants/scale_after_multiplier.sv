module scale_after_multiplier (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                in_valid,
  input  logic                in_energy,
  input  logic [8:0]          in_tag,
  input  logic signed [20:0]  x_rr,
  input  logic signed [25:0]  y_rr,
  input  logic signed [20:0]  x_ii,
  input  logic signed [20:0]  y_ii,
  input  logic signed [20:0]  x_ri,
  input  logic signed [20:0]  y_ri,
  input  logic signed [20:0]  x_ir,
  input  logic signed [25:0]  y_ir,
  input  logic                scale_valid,
  input  logic                scale_gain,
  input  logic [5:0]          scale_shift,
  output logic                product_valid,
  output logic [8:0]          product_tag,
  output logic signed [47:0]  prod_r,
  output logic signed [47:0]  prod_i,
  output logic                scaled_valid,
  output logic [8:0]          scaled_tag,
  output logic signed [17:0]  scaled_r,
  output logic signed [17:0]  scaled_i
);

  // the NLMS engine's multiplier and scaler, with the scaler's tag taken from
  // the multiplier as in the engine and its other inputs left free
  ceq_nlms_cmul #(
    .TAG_W (9)
  ) u_cmul (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_energy (in_energy),
    .in_tag    (in_tag),
    .x_rr      (x_rr),
    .y_rr      (y_rr),
    .x_ii      (x_ii),
    .y_ii      (y_ii),
    .x_ri      (x_ri),
    .y_ri      (y_ri),
    .x_ir      (x_ir),
    .y_ir      (y_ir),
    .out_valid (product_valid),
    .out_tag   (product_tag),
    .prod_r    (prod_r),
    .prod_i    (prod_i)
  );

  ceq_nlms_scale #(
    .TAG_W (9)
  ) u_scale (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (scale_valid),
    .in_gain   (scale_gain),
    .in_shift  (scale_shift),
    .in_tag    (product_tag),
    .in_r      (prod_r),
    .in_i      (prod_i),
    .out_valid (scaled_valid),
    .out_tag   (scaled_tag),
    .out_r     (scaled_r),
    .out_i     (scaled_i)
  );

endmodule
