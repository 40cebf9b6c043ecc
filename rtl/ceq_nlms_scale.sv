module ceq_nlms_scale #(
  parameter int TAG_W = 9
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic                 in_gain,
  input  logic [5:0]           in_shift,
  input  logic [TAG_W-1:0]     in_tag,
  input  logic signed [47:0]   in_r,
  input  logic signed [47:0]   in_i,
  output logic                 out_valid,
  output logic [TAG_W-1:0]     out_tag,
  output logic signed [17:0]   out_r,
  output logic signed [17:0]   out_i
);

  // rshr(v, s) is taken as (floor(2v / 2^s) + 1) >> 1, and clamping to
  // [2 lo - 1, 2 hi] before the last step gives sat(rshr(v, s), lo, hi)
  localparam logic signed [19:0] GAIN_HIGH = 20'sd262142;
  localparam logic signed [19:0] GAIN_LOW = -20'sd262145;
  localparam logic signed [19:0] STEP_HIGH = 20'sd32766;
  localparam logic signed [19:0] STEP_LOW = -20'sd32767;

  logic [5:0]             shift;
  logic signed [19:0]     high;
  logic signed [19:0]     low;
  logic signed [1:0][48:0] shifted;
  logic signed [1:0][19:0] bounded;
  logic [1:0][19:0]       held;
  logic [1:0][19:0]       rounded;
  logic                   stage_clk;
  logic                   unused_round;

  assign shift = in_gain ? 6'd24 : in_shift;
  assign high = in_gain ? GAIN_HIGH : STEP_HIGH;
  assign low = in_gain ? GAIN_LOW : STEP_LOW;

  for (genvar part = 0; part < 2; part++) begin : g_part
    assign shifted[part] = $signed({part == 0 ? in_r : in_i, 1'b0}) >>> shift;

    always_comb begin
      if ($signed(shifted[part]) > 49'(high)) begin
        bounded[part] = high;
      end else if ($signed(shifted[part]) < 49'(low)) begin
        bounded[part] = low;
      end else begin
        bounded[part] = shifted[part][19:0];
      end
    end

    assign rounded[part] = held[part] + 20'd1;
  end

  ceq_clock_gate u_stage_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_tag <= '0;
      held <= '0;
    end else begin
      out_tag <= in_tag;
      held <= bounded;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  assign out_r = rounded[0][18:1];
  assign out_i = rounded[1][18:1];
  assign unused_round = ^{rounded[0][19], rounded[0][0], rounded[1][19], rounded[1][0]};

endmodule
