module ceq_clock_gate (
  input  logic clk,
  input  logic reset_n,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  // The gate stays open during reset, so that the registers behind it see
  // clock edges while their reset is low, whatever state they start in.
  logic gate_enable;

  assign gate_enable = enable | ~reset_n;

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (gate_enable),
    .SCE  (test_enable),
    .GCLK (gclk)
  );

endmodule
