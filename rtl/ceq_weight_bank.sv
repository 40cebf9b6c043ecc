module ceq_weight_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        array_rd_en,
  input  logic [5:0]  array_rd_addr,
  input  logic        nlms_req,
  input  logic        nlms_we,
  input  logic [5:0]  nlms_addr,
  input  logic [63:0] nlms_wdata,
  input  logic [63:0] nlms_bmask,
  output logic        nlms_grant,
  output logic [63:0] rdata,
  output logic        nlms_rvalid
);

  logic        macro_enable;
  logic        macro_write;
  logic        macro_read;
  logic [5:0]  macro_addr;
  logic [63:0] macro_dout;
  logic        nlms_read_issued;

  // port arbitration, array reads win
  assign nlms_grant = nlms_req & ~array_rd_en;
  assign macro_enable = array_rd_en | nlms_req;
  assign macro_write = nlms_grant & nlms_we;
  assign macro_read = array_rd_en | (nlms_grant & ~nlms_we);
  assign macro_addr = array_rd_en ? array_rd_addr : nlms_addr;

  ceq_sram_64x64 u_sram (
    .clk       (clk),
    .test_mode (test_mode),
    .men       (macro_enable),
    .wen       (macro_write),
    .ren       (macro_read),
    .addr      (macro_addr),
    .din       (nlms_wdata),
    .bmask     (nlms_bmask),
    .dout      (macro_dout)
  );

  // The macro output is registered with nothing in front of the flop, because its
  // clock-to-output takes most of the period. It loads every cycle, and the macro
  // holds its output between reads.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= macro_dout;
    end
  end

  // nlms read return
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nlms_read_issued <= 1'b0;
      nlms_rvalid <= 1'b0;
    end else begin
      nlms_read_issued <= nlms_grant & ~nlms_we;
      nlms_rvalid <= nlms_read_issued;
    end
  end

endmodule
