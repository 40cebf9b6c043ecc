module ceq_filter_tile (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   line_shift,
  input  logic [3:0][1:0][23:0]  shift_in,
  input  logic                   active,
  input  logic                   group_first,
  input  logic [3:0]             next_select,
  input  logic [27:0]            weight,
  output logic [3:0][3:0][23:0]  line_tap,
  output logic signed [28:0]     acc_i,
  output logic signed [28:0]     acc_q
);

  logic                  line_clk;
  logic [3:0][3:0][23:0] line_reg;
  logic [3:0]            sample_select;
  logic [23:0]           sample;

  // tap line segment
  ceq_clock_gate u_line_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (line_shift),
    .test_enable (scan_en),
    .gclk        (line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_reg <= '0;
    end else begin
      for (int line = 0; line < 4; line++) begin
        line_reg[line][0] <= shift_in[line][0];
        line_reg[line][1] <= shift_in[line][1];
        line_reg[line][2] <= line_reg[line][0];
        line_reg[line][3] <= line_reg[line][1];
      end
    end
  end

  assign line_tap = line_reg;

  // The mux select is registered here from the next cycle's decode, so the wire
  // from the frame counter ends at a flop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_select <= '0;
    end else begin
      sample_select <= next_select;
    end
  end

  assign sample = line_reg[sample_select[3:2]][sample_select[1:0]];

  ceq_cmac u_cmac (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .active      (active),
    .group_first (group_first),
    .sample      (sample),
    .weight      (weight),
    .acc_i       (acc_i),
    .acc_q       (acc_q)
  );

endmodule
