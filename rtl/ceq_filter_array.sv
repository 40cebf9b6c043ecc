module ceq_filter_array (
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,
  input  logic                                     frame_run,
  input  logic [5:0]                               frame_cycle,
  input  logic [ceq_pkg::INFO_W-1:0]               frame_info,
  input  logic [ceq_pkg::BANKS-1:0][63:0]          bank_rdata,
  input  logic [3:0][47:0]                         line_word,
  input  logic                                     line_shift,
  input  logic                                     corr_dump,
  output logic                                     sum_valid,
  output logic [1:0]                               sum_cs,
  output logic [ceq_pkg::SUM_W-1:0]                sum_i,
  output logic [ceq_pkg::SUM_W-1:0]                sum_q,
  output logic [ceq_pkg::INFO_W-1:0]               sum_info,
  output logic                                     corr_valid,
  output logic [3:0]                               corr_idx,
  output logic [ceq_pkg::TILES-1:0][41:0]          corr_data
);

  localparam int TILES = ceq_pkg::TILES;
  localparam int HALF_TILES = TILES / 2;
  localparam int SECOND_HALF_TILES = TILES - HALF_TILES;

  logic                                      active;
  logic                                      group_first;
  logic                                      group_last;
  logic [4:0]                                cycle_next;
  logic [3:0]                                next_select;
  logic                                      unused_cycle_bit;
  logic [TILES-1:0][3:0][1:0][23:0]          line_chain;
  logic [TILES-1:0][3:0][3:0][23:0]          line_tap;
  logic [TILES-1:0][28:0]                    tile_sum_i;
  logic [TILES-1:0][28:0]                    tile_sum_q;
  logic [3:0]                                group_end;
  logic [3:0][1:0]                           group_cs;
  logic                                      save_ready;
  logic                                      half_ready;
  logic                                      save_clk;
  logic                                      half_clk;
  logic                                      sum_clk;
  logic                                      info_clk;
  logic [1:0][1:0][30:0]                     save_next_i;
  logic [1:0][1:0][30:0]                     save_next_q;
  logic [1:0][1:0][30:0]                     save_i;
  logic [1:0][1:0][30:0]                     save_q;
  logic [1:0]                                save_cs;
  logic [1:0][30:0]                          half_i;
  logic [1:0][30:0]                          half_q;
  logic [1:0]                                half_cs;

  // One full adder per bit takes a third word into a sum and carry pair; the sum
  // of the words stays that of the pair modulo 2^31.
  function automatic logic [1:0][30:0] full_add(logic [1:0][30:0] pair, logic [30:0] word);
    logic [1:0][30:0] result;
    result[0] = pair[0] ^ pair[1] ^ word;
    result[1] = {(pair[0][29:0] & pair[1][29:0]) | (pair[0][29:0] & word[29:0]) | (pair[1][29:0] & word[29:0]), 1'b0};
    return result;
  endfunction

  // active cycle decode
  assign active = frame_run & ~frame_cycle[5];
  assign group_first = frame_cycle[2:0] == 3'd0;
  assign group_last = active & (frame_cycle[2:0] == 3'd7);

  // Cycle t + 1 follows cycle t inside the active cycles, and cycle 0 selects
  // tap 0 of line 0, so the select of the next cycle is known one cycle ahead.
  assign cycle_next = frame_cycle[4:0] + 5'd1;
  assign next_select = (active & (frame_cycle[4:0] != 5'd31)) ? {cycle_next[4], cycle_next[2], cycle_next[1:0]} : 4'd0;
  assign unused_cycle_bit = cycle_next[3];

  // tap lines enter at tile 0, odd sample first
  for (genvar line = 0; line < 4; line++) begin : g_line
    assign line_chain[0][line][0] = line_word[line][47:24];
    assign line_chain[0][line][1] = line_word[line][23:0];

    for (genvar k = 1; k < TILES; k++) begin : g_pass
      assign line_chain[k][line][0] = line_tap[k - 1][line][2];
      assign line_chain[k][line][1] = line_tap[k - 1][line][3];
    end
  end

  // tiles
  for (genvar k = 0; k < TILES; k++) begin : g_tile
    localparam int BANK = k / 2;
    localparam bit HIGH_HALF = ((k % 2) == 1) != (BANK >= ceq_pkg::BANKS / 2);

    logic [27:0] weight;

    if (HIGH_HALF) begin : g_high
      assign weight = bank_rdata[BANK][59:32];
    end else begin : g_low
      assign weight = bank_rdata[BANK][27:0];
    end

    ceq_filter_tile u_tile (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .line_shift    (line_shift),
      .shift_in      (line_chain[k]),
      .active        (active),
      .group_first   (group_first),
      .next_select   (next_select),
      .weight        (weight),
      .line_tap      (line_tap[k]),
      .acc_i         (tile_sum_i[k]),
      .acc_q         (tile_sum_q[k])
    );
  end

  // The tile sums are valid for one cycle only, four cycles after the last
  // product of their carrier-stream. Each half of the array takes its tile
  // sums into a carry-save pair of words, so the wires from the tiles end at a
  // few gates and the carry runs in the next stage.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_end <= '0;
      group_cs <= '0;
      save_ready <= 1'b0;
      half_ready <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      group_end <= {group_end[2:0], group_last};
      group_cs <= {group_cs[2:0], frame_cycle[4:3]};
      save_ready <= group_end[3];
      half_ready <= save_ready;
      sum_valid <= half_ready;
    end
  end

  // carry-save half sums
  // With an odd tile count the second half takes the extra tile.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      save_next_i[h][0] = 31'(signed'(tile_sum_i[h * HALF_TILES]));
      save_next_q[h][0] = 31'(signed'(tile_sum_q[h * HALF_TILES]));
      save_next_i[h][1] = 31'(signed'(tile_sum_i[h * HALF_TILES + 1]));
      save_next_q[h][1] = 31'(signed'(tile_sum_q[h * HALF_TILES + 1]));
      for (int k = 2; k < ((h == 0) ? HALF_TILES : SECOND_HALF_TILES); k++) begin
        save_next_i[h] = full_add(save_next_i[h], 31'(signed'(tile_sum_i[h * HALF_TILES + k])));
        save_next_q[h] = full_add(save_next_q[h], 31'(signed'(tile_sum_q[h * HALF_TILES + k])));
      end
    end
  end

  ceq_clock_gate u_save_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (group_end[3]),
    .test_enable (scan_en),
    .gclk        (save_clk)
  );

  always_ff @(posedge save_clk or negedge rst_n) begin
    if (!rst_n) begin
      save_i <= '0;
      save_q <= '0;
      save_cs <= '0;
    end else begin
      save_i <= save_next_i;
      save_q <= save_next_q;
      save_cs <= group_cs[3];
    end
  end

  // half sums
  ceq_clock_gate u_half_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (save_ready),
    .test_enable (scan_en),
    .gclk        (half_clk)
  );

  always_ff @(posedge half_clk or negedge rst_n) begin
    if (!rst_n) begin
      half_i <= '0;
      half_q <= '0;
      half_cs <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        half_i[h] <= save_i[h][0] + save_i[h][1];
        half_q[h] <= save_q[h][0] + save_q[h][1];
      end
      half_cs <= save_cs;
    end
  end

  // array sum
  ceq_clock_gate u_sum_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (half_ready),
    .test_enable (scan_en),
    .gclk        (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
      sum_cs <= '0;
    end else begin
      sum_i <= {half_i[0][30], half_i[0]} + {half_i[1][30], half_i[1]};
      sum_q <= {half_q[0][30], half_q[0]} + {half_q[1][30], half_q[1]};
      sum_cs <= half_cs;
    end
  end

  // frame info, taken in cycle 0
  // The last sum of a frame leaves in its cycle 38, before the next frame's cycle 0
  // comes at cycle 39 and retakes the info.
  ceq_clock_gate u_info_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (frame_run & (frame_cycle == 6'd0)),
    .test_enable (scan_en),
    .gclk        (info_clk)
  );

  always_ff @(posedge info_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_info <= '0;
    end else begin
      sum_info <= frame_info;
    end
  end

  // tap correlators
  ceq_tap_corr u_tap_corr (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .frame_run    (frame_run),
    .frame_cycle  (frame_cycle),
    .symbol_start (frame_info[7:0] == 8'd0),
    .pilot_frame  (frame_info[29]),
    .pilot_chip   (frame_info[33:30]),
    .line_tap     (line_tap),
    .corr_dump    (corr_dump),
    .corr_valid   (corr_valid),
    .corr_idx     (corr_idx),
    .corr_data    (corr_data)
  );

endmodule
