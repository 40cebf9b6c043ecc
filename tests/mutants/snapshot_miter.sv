module snapshot_miter (
  input  logic         rst_n,
  input  logic         load,
  input  logic         rotate,
  input  logic [335:0] lane_in
);

  // one step a phase, with the clock made here; the first cycle is in
  // reset, and the copies see each input of a low step again at the rising
  // step after it, so the gate latches and the registers take one value
  logic         clk = 1'b0;
  logic [1:0]   age = 2'd0;
  logic         rst_n_held;
  logic [337:0] pins_held;
  logic         rst_n_in;
  logic         load_in;
  logic         rotate_in;
  logic [335:0] lane_in_in;

  always @($global_clock) begin
    clk <= !clk;
    if (age != 2'd3)
      age <= age + 2'd1;
    if (!clk) begin
      rst_n_held <= rst_n;
      pins_held <= {load, rotate, lane_in};
    end
  end

  assign rst_n_in = !age[1] ? 1'b0 : clk ? rst_n_held : rst_n;
  assign {load_in, rotate_in, lane_in_in} = clk ? pins_held : {load, rotate, lane_in};

  logic [335:0] tail_gold;
  logic [335:0] tail_gate;
`ifdef ENVIRONMENT
  logic [7:0][671:0] gold_word;
  logic [7:0][671:0] gate_word;
`endif

  ceq_nlms_snapshot_gold gold (
    .clk     (clk),
    .rst_n   (rst_n_in),
    .scan_en (1'b0),
    .load    (load_in),
    .rotate  (rotate_in),
    .lane_in (lane_in_in),
    .tail    (tail_gold)
`ifdef ENVIRONMENT
    ,
    .\g_lane[0].word (gold_word[0]),
    .\g_lane[1].word (gold_word[1]),
    .\g_lane[2].word (gold_word[2]),
    .\g_lane[3].word (gold_word[3]),
    .\g_lane[4].word (gold_word[4]),
    .\g_lane[5].word (gold_word[5]),
    .\g_lane[6].word (gold_word[6]),
    .\g_lane[7].word (gold_word[7])
`endif
  );

  ceq_nlms_snapshot_gate gate (
    .clk     (clk),
    .rst_n   (rst_n_in),
    .scan_en (1'b0),
    .load    (load_in),
    .rotate  (rotate_in),
    .lane_in (lane_in_in),
    .tail    (tail_gate)
`ifdef ENVIRONMENT
    ,
    .\g_lane[0].word (gate_word[0]),
    .\g_lane[1].word (gate_word[1]),
    .\g_lane[2].word (gate_word[2]),
    .\g_lane[3].word (gate_word[3]),
    .\g_lane[4].word (gate_word[4]),
    .\g_lane[5].word (gate_word[5]),
    .\g_lane[6].word (gate_word[6]),
    .\g_lane[7].word (gate_word[7])
`endif
  );

`ifdef ENVIRONMENT
  // positions loaded since the last reset, shifted as the lanes shift; the
  // lanes take the inputs of the low step and show them at the rising step
  logic [15:0] fresh = 16'd0;

  always @($global_clock) begin
    if (!rst_n_in)
      fresh <= 16'd0;
    else if (!clk && (load_in || rotate_in))
      fresh <= {fresh[14:0], load_in ? 1'b1 : fresh[15]};
  end

  // no rotation before 16 loads, and the tails are compared from then on;
  // the lemmas carry the equality of each loaded word
  always @* begin
    if (!clk && rst_n_in && !load_in && !(&fresh))
      assume (!rotate_in);
    if (rst_n_in && (&fresh))
      assert (tail_gold == tail_gate);
    for (int k = 0; k < 8; k++)
      for (int i = 0; i < 16; i++)
        if (rst_n_in && fresh[i])
          assert (gold_word[k][42*i +: 42] == gate_word[k][42*i +: 42]);
  end
`else
  always @* begin
    if (rst_n_in)
      assert (tail_gold == tail_gate);
  end
`endif

endmodule
