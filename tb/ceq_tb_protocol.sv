`timescale 1ns/1ps

module ceq_tb_protocol (
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       clk_cfg,
  input  logic       rst_cfg_n,
  input  logic       armed,
  input  logic       finished,
  input  logic [9:0] chip_i,
  input  logic [9:0] chip_q,
  input  logic [1:0] chip_tag,
  input  logic       chip_valid,
  input  logic       chip_ready,
  input  logic       cfg_write,
  input  logic       cfg_req,
  input  logic       cfg_ack,
  input  logic [31:0] cfg_rdata,
  output int         failures
);

  string case_name;
  logic [1:0] next_tag;

  initial begin
    failures = 0;
    next_tag = 2'd0;
    if (!$value$plusargs("test=%s", case_name))
      case_name = "none";
  end

  task automatic report(input string text);
    failures++;
    if (failures <= 20 && !finished)
      $display("BENCH ERROR case %s at %0t: %s", case_name, $realtime, text);
  endtask

  // tag order within a frame
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      next_tag <= 2'd0;
    else if (chip_valid && chip_ready)
      next_tag <= chip_tag + 2'd1;
  end

  // chip port
  chip_hold: assert property (@(posedge clk_core) disable iff (!armed || !rst_core_n)
      chip_valid && !chip_ready |=> chip_valid && $stable(chip_i) && $stable(chip_q) && $stable(chip_tag))
    else report($sformatf("chip port changed while stalled (now valid %b, tag %0d, i %0d, q %0d; before tag %0d, i %0d, q %0d)",
                          $sampled(chip_valid), $sampled(chip_tag), $signed($sampled(chip_i)), $signed($sampled(chip_q)),
                          $past(chip_tag), $signed($past(chip_i)), $signed($past(chip_q))));

  chip_order: assert property (@(posedge clk_core) disable iff (!armed || !rst_core_n)
      chip_valid && chip_ready |-> chip_tag == next_tag)
    else report($sformatf("chip_tag %0d accepted where %0d is due", $sampled(chip_tag), $sampled(next_tag)));

  chip_reset_idle: assert property (@(posedge clk_core) disable iff (!armed)
      !rst_core_n && $past(!rst_core_n) |-> !chip_valid)
    else report("chip_valid high while rst_core_n is low");

  chip_known: assert property (@(posedge clk_core) disable iff (!armed)
      !$isunknown(chip_valid) && (chip_valid !== 1'b1 || !$isunknown({chip_tag, chip_i, chip_q})))
    else report($sformatf("chip port unknown (valid %b, tag %b, i %b, q %b)",
                          $sampled(chip_valid), $sampled(chip_tag), $sampled(chip_i), $sampled(chip_q)));

  // register port
  ack_answers_req: assert property (@(posedge clk_cfg) disable iff (!armed || !rst_cfg_n)
      $rose(cfg_ack) |-> cfg_req)
    else report("cfg_ack rose without cfg_req");

  ack_held: assert property (@(posedge clk_cfg) disable iff (!armed || !rst_cfg_n)
      cfg_ack && cfg_req |=> cfg_ack)
    else report("cfg_ack fell while cfg_req was still high");

  ack_reset_idle: assert property (@(posedge clk_cfg) disable iff (!armed)
      !rst_cfg_n && $past(!rst_cfg_n) |-> !cfg_ack)
    else report("cfg_ack high while rst_cfg_n is low");

  ack_known: assert property (@(posedge clk_cfg) disable iff (!armed)
      !$isunknown(cfg_ack) && (cfg_ack !== 1'b1 || cfg_write || !$isunknown(cfg_rdata)))
    else report($sformatf("register port unknown (ack %b, rdata %h)", $sampled(cfg_ack), $sampled(cfg_rdata)));

  // asynchronous assertion of the resets
  always @(negedge rst_core_n) begin
    if (armed) begin
      #0.1;
      if (chip_valid)
        report("chip_valid still high 0.1 ns after rst_core_n fell");
    end
  end

  always @(negedge rst_cfg_n) begin
    if (armed) begin
      #0.1;
      if (cfg_ack)
        report("cfg_ack still high 0.1 ns after rst_cfg_n fell");
    end
  end

endmodule
