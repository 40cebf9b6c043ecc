module nlms_miter (
  input  logic rst_n,
  input  logic corr_valid,
  input  logic [3:0] corr_idx,
  input  logic [335:0] corr_data,
  input  logic despread_valid,
  input  logic despread_pilot,
  input  logic [159:0] despread,
  input  logic sym_end,
  input  logic sym_update,
  input  logic [1:0] sym_pilot_index,
  input  logic [31:0] mu,
  input  logic [15:0] ref_level,
  input  logic [3:0] out_scale,
  input  logic active_set,
  input  logic swap_done,
  input  logic wacc_req,
  input  logic wacc_we,
  input  logic [7:0] wacc_index,
  input  logic [27:0] wacc_wdata,
  input  logic [3:0] nlms_grant,
  input  logic [255:0] nlms_rdata,
  input  logic [3:0] nlms_rvalid
);

  // one step a phase, with the clock made here; the first cycle is in
  // reset, and the copies see each input of a low step again at the rising
  // step after it, so the gate latches and the registers take one value
  logic clk = 1'b0;
  logic [1:0] age = 2'd0;
  logic rst_n_held;
  logic rst_n_in;
  logic [862:0] pins;
  logic [862:0] pins_held;
  logic [862:0] pins_in;

  always @($global_clock) begin
    clk <= !clk;
    if (age != 2'd3)
      age <= age + 2'd1;
    if (!clk) begin
      rst_n_held <= rst_n;
      pins_held <= pins;
    end
  end

  assign pins = {corr_valid, corr_idx, corr_data, despread_valid, despread_pilot, despread, sym_end, sym_update, sym_pilot_index, mu, ref_level, out_scale, active_set, swap_done, wacc_req, wacc_we, wacc_index, wacc_wdata, nlms_grant, nlms_rdata, nlms_rvalid};
  assign pins_in = clk ? pins_held : pins;
`ifdef WACC_TRACE
  assign rst_n_in = age[1];
`elsif STEP_TRACE
  assign rst_n_in = age[1];
`else
  assign rst_n_in = !age[1] ? 1'b0 : clk ? rst_n_held : rst_n;
`endif

  logic corr_valid_in;
  logic [3:0] corr_idx_in;
  logic [335:0] corr_data_in;
  logic despread_valid_in;
  logic despread_pilot_in;
  logic [159:0] despread_in;
  logic sym_end_in;
  logic sym_update_in;
  logic [1:0] sym_pilot_index_in;
  logic [31:0] mu_in;
  logic [15:0] ref_level_in;
  logic [3:0] out_scale_in;
  logic active_set_in;
  logic swap_done_in;
  logic wacc_req_in;
  logic wacc_we_in;
  logic [7:0] wacc_index_in;
  logic [27:0] wacc_wdata_in;
  logic [3:0] nlms_grant_in;
  logic [255:0] nlms_rdata_in;
  logic [3:0] nlms_rvalid_in;

  logic swap_ready_gold;
  logic swap_ready_gate;
  logic init_busy_gold;
  logic init_busy_gate;
  logic pass_busy_gold;
  logic pass_busy_gate;
  logic [159:0] error_gold;
  logic [159:0] error_gate;
  logic wacc_done_gold;
  logic wacc_done_gate;
  logic [27:0] wacc_rdata_gold;
  logic [27:0] wacc_rdata_gate;
  logic [3:0] nlms_req_gold;
  logic [3:0] nlms_req_gate;
  logic [3:0] nlms_we_gold;
  logic [3:0] nlms_we_gate;
  logic [23:0] nlms_addr_gold;
  logic [23:0] nlms_addr_gate;
  logic [255:0] nlms_wdata_gold;
  logic [255:0] nlms_wdata_gate;
  logic [255:0] nlms_bmask_gold;
  logic [255:0] nlms_bmask_gate;

`ifdef STEP_TRACE
  // one pass from the first cycle out of reset, and no other
  logic started = 1'b0;

  always @($global_clock) begin
    if (clk && rst_n_in)
      started <= 1'b1;
  end

  // read data valid two cycles after the request, as the bank returns it
  logic [3:0] read_issued = 4'd0;
  logic [3:0] read_cycle = 4'd0;

  always @($global_clock) begin
    if (!rst_n_in) begin
      read_issued <= 4'd0;
      read_cycle <= 4'd0;
    end else if (!clk) begin
      read_issued <= nlms_req_gold & ~nlms_we_gold;
      read_cycle <= read_issued;
    end
  end
`endif

  // inputs as the copies see them, some tied for a shallow trace search
`ifdef WACC_TRACE
  assign corr_valid_in = 1'b0;
`elsif STEP_TRACE
  assign corr_valid_in = 1'b1;
`else
  assign corr_valid_in = pins_in[862];
`endif
  assign corr_idx_in = pins_in[861:858];
`ifdef STEP_TRACE
  assign corr_data_in = {8{21'sd3000, -21'sd2000}};
`else
  assign corr_data_in = pins_in[857:522];
`endif
`ifdef WACC_TRACE
  assign despread_valid_in = 1'b0;
`elsif STEP_TRACE
  assign despread_valid_in = 1'b1;
`else
  assign despread_valid_in = pins_in[521];
`endif
`ifdef STEP_TRACE
  assign despread_pilot_in = 1'b1;
`else
  assign despread_pilot_in = pins_in[520];
`endif
`ifdef STEP_TRACE
  assign despread_in = {4{20'sd100, -20'sd50}};
`else
  assign despread_in = pins_in[519:360];
`endif
`ifdef WACC_TRACE
  assign sym_end_in = 1'b0;
`elsif STEP_TRACE
  assign sym_end_in = !started || pins_in[359];
`else
  assign sym_end_in = pins_in[359];
`endif
`ifdef STEP_TRACE
  assign sym_update_in = !started;
`else
  assign sym_update_in = pins_in[358];
`endif
`ifdef STEP_TRACE
  assign sym_pilot_index_in = 2'd0;
`else
  assign sym_pilot_index_in = pins_in[357:356];
`endif
`ifdef STEP_TRACE
  assign mu_in = 32'h40404040;
`else
  assign mu_in = pins_in[355:324];
`endif
`ifdef STEP_TRACE
  assign ref_level_in = 16'd800;
`else
  assign ref_level_in = pins_in[323:308];
`endif
  assign out_scale_in = pins_in[307:304];
`ifdef STEP_TRACE
  assign active_set_in = 1'b0;
`else
  assign active_set_in = pins_in[303];
`endif
`ifdef STEP_TRACE
  assign swap_done_in = 1'b0;
`else
  assign swap_done_in = pins_in[302];
`endif
`ifdef STEP_TRACE
  assign wacc_req_in = 1'b0;
`else
  assign wacc_req_in = pins_in[301];
`endif
  assign wacc_we_in = pins_in[300];
  assign wacc_index_in = pins_in[299:292];
  assign wacc_wdata_in = pins_in[291:264];
`ifdef WACC_TRACE
  assign nlms_grant_in = 4'hf;
`elsif STEP_TRACE
  assign nlms_grant_in = 4'hf;
`else
  assign nlms_grant_in = pins_in[263:260];
`endif
`ifdef STEP_TRACE
  assign nlms_rdata_in = 256'd0;
`else
  assign nlms_rdata_in = pins_in[259:4];
`endif
`ifdef STEP_TRACE
  assign nlms_rvalid_in = read_cycle;
`else
  assign nlms_rvalid_in = pins_in[3:0];
`endif

  ceq_nlms_gold gold (
    .clk (clk),
    .rst_n (rst_n_in),
    .scan_en (1'b0),
    .corr_valid (corr_valid_in),
    .corr_idx (corr_idx_in),
    .corr_data (corr_data_in),
    .despread_valid (despread_valid_in),
    .despread_pilot (despread_pilot_in),
    .despread (despread_in),
    .sym_end (sym_end_in),
    .sym_update (sym_update_in),
    .sym_pilot_index (sym_pilot_index_in),
    .mu (mu_in),
    .ref_level (ref_level_in),
    .out_scale (out_scale_in),
    .active_set (active_set_in),
    .swap_done (swap_done_in),
    .wacc_req (wacc_req_in),
    .wacc_we (wacc_we_in),
    .wacc_index (wacc_index_in),
    .wacc_wdata (wacc_wdata_in),
    .nlms_grant (nlms_grant_in),
    .nlms_rdata (nlms_rdata_in),
    .nlms_rvalid (nlms_rvalid_in),
    .swap_ready (swap_ready_gold),
    .init_busy (init_busy_gold),
    .pass_busy (pass_busy_gold),
    .error (error_gold),
    .wacc_done (wacc_done_gold),
    .wacc_rdata (wacc_rdata_gold),
    .nlms_req (nlms_req_gold),
    .nlms_we (nlms_we_gold),
    .nlms_addr (nlms_addr_gold),
    .nlms_wdata (nlms_wdata_gold),
    .nlms_bmask (nlms_bmask_gold)
  );

  ceq_nlms_gate gate (
    .clk (clk),
    .rst_n (rst_n_in),
    .scan_en (1'b0),
    .corr_valid (corr_valid_in),
    .corr_idx (corr_idx_in),
    .corr_data (corr_data_in),
    .despread_valid (despread_valid_in),
    .despread_pilot (despread_pilot_in),
    .despread (despread_in),
    .sym_end (sym_end_in),
    .sym_update (sym_update_in),
    .sym_pilot_index (sym_pilot_index_in),
    .mu (mu_in),
    .ref_level (ref_level_in),
    .out_scale (out_scale_in),
    .active_set (active_set_in),
    .swap_done (swap_done_in),
    .wacc_req (wacc_req_in),
    .wacc_we (wacc_we_in),
    .wacc_index (wacc_index_in),
    .wacc_wdata (wacc_wdata_in),
    .nlms_grant (nlms_grant_in),
    .nlms_rdata (nlms_rdata_in),
    .nlms_rvalid (nlms_rvalid_in),
    .swap_ready (swap_ready_gate),
    .init_busy (init_busy_gate),
    .pass_busy (pass_busy_gate),
    .error (error_gate),
    .wacc_done (wacc_done_gate),
    .wacc_rdata (wacc_rdata_gate),
    .nlms_req (nlms_req_gate),
    .nlms_we (nlms_we_gate),
    .nlms_addr (nlms_addr_gate),
    .nlms_wdata (nlms_wdata_gate),
    .nlms_bmask (nlms_bmask_gate)
  );

`ifdef WACC_CONTRACT
  // the register file holds the request until the cycle after done, and the
  // access fields while the request is high; a cycle is seen at its low step
  logic        req_cycle = 1'b0;
  logic        done_cycle = 1'b0;
  logic        we_cycle;
  logic [7:0]  index_cycle;
  logic [27:0] wdata_cycle;

  always @($global_clock) begin
    if (!rst_n_in) begin
      req_cycle <= 1'b0;
      done_cycle <= 1'b0;
    end else if (!clk) begin
      req_cycle <= wacc_req_in;
      done_cycle <= wacc_done_gold;
      we_cycle <= wacc_we_in;
      index_cycle <= wacc_index_in;
      wdata_cycle <= wacc_wdata_in;
    end
  end

  always @* begin
    if (!clk && rst_n_in && req_cycle && !done_cycle)
      assume (wacc_req_in);
    if (!clk && rst_n_in && req_cycle && wacc_req_in)
      assume (wacc_we_in == we_cycle && wacc_index_in == index_cycle && wacc_wdata_in == wdata_cycle);
  end
`endif

  // every port out of reset, read data only with the done of a read; one
  // property, so that reachability works on all of them at once
  logic ports_equal;
  logic read_data_seen;

`ifdef WACC_CONTRACT
  assign read_data_seen = wacc_done_gold && !wacc_we_in;
`else
  assign read_data_seen = 1'b1;
`endif

  assign ports_equal = swap_ready_gold == swap_ready_gate
    && init_busy_gold == init_busy_gate
    && pass_busy_gold == pass_busy_gate
    && error_gold == error_gate
    && wacc_done_gold == wacc_done_gate
    && (!read_data_seen || wacc_rdata_gold == wacc_rdata_gate)
    && nlms_req_gold == nlms_req_gate
    && nlms_we_gold == nlms_we_gate
    && nlms_addr_gold == nlms_addr_gate
    && nlms_wdata_gold == nlms_wdata_gate
    && nlms_bmask_gold == nlms_bmask_gate;

  always @* begin
    if (rst_n_in)
      assert (ports_equal);
  end

endmodule
