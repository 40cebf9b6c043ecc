module linsang_ceq (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,

  input  logic [23:0] smp_ant0,
  input  logic [23:0] smp_ant1,
  input  logic        smp_carrier,
  input  logic        smp_valid,

  output logic [9:0]  chip_i,
  output logic [9:0]  chip_q,
  output logic [1:0]  chip_tag,
  output logic        chip_valid,
  input  logic        chip_ready,

  input  logic [31:0] pc_data,
  input  logic [8:0]  pc_addr,
  input  logic        pc_strobe,

  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic        cfg_write,
  input  logic        cfg_req,
  output logic [31:0] cfg_rdata,
  output logic        cfg_ack,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [17:0] scan_in,
  output logic [17:0] scan_out
);

  // placeholder body until the units are integrated
  assign chip_i = '0;
  assign chip_q = '0;
  assign chip_tag = '0;
  assign chip_valid = 1'b0;
  assign cfg_rdata = '0;
  assign cfg_ack = 1'b0;
  assign scan_out = '0;

endmodule
