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
  input  logic                                     corr_acc,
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
  localparam int PAIRS = (TILES + 1) / 2;
  localparam int LOW_PAIRS = (PAIRS + 1) / 2;

  logic                                      active;
  logic                                      group_first;
  logic                                      group_last;
  logic [4:0]                                cycle_next;
  logic [3:0]                                next_select;
  logic                                      unused_cycle_bit;
  logic [TILES-1:0][3:0][1:0][23:0]          line_chain;
  logic [TILES-1:0][3:0][3:0][23:0]          line_tap;
  logic [2*PAIRS-1:0][28:0]                  tile_sum_i;
  logic [2*PAIRS-1:0][28:0]                  tile_sum_q;
  logic [2:0]                                group_end;
  logic [2:0][1:0]                           group_cs;
  logic                                      pair_ready;
  logic                                      half_ready;
  logic                                      pair_clk;
  logic                                      half_clk;
  logic                                      sum_clk;
  logic                                      info_clk;
  logic [PAIRS-1:0][29:0]                    pair_i;
  logic [PAIRS-1:0][29:0]                    pair_q;
  logic [1:0]                                pair_cs;
  logic [1:0][30:0]                          half_i;
  logic [1:0][30:0]                          half_q;
  logic [1:0][30:0]                          half_next_i;
  logic [1:0][30:0]                          half_next_q;
  logic [1:0]                                half_cs;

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

  for (genvar k = TILES; k < 2 * PAIRS; k++) begin : g_pad
    assign tile_sum_i[k] = '0;
    assign tile_sum_q[k] = '0;
  end

  // The tile sums are valid for one cycle only, three cycles after the last
  // product of their carrier-stream, so a tree takes them all at once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_end <= '0;
      group_cs <= '0;
      pair_ready <= 1'b0;
      half_ready <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      group_end <= {group_end[1:0], group_last};
      group_cs <= {group_cs[1:0], frame_cycle[4:3]};
      pair_ready <= group_end[2];
      half_ready <= pair_ready;
      sum_valid <= half_ready;
    end
  end

  // pair of tiles on one bank
  ceq_clock_gate u_pair_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (group_end[2]),
    .test_enable (scan_en),
    .gclk        (pair_clk)
  );

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_i <= '0;
      pair_q <= '0;
      pair_cs <= '0;
    end else begin
      for (int p = 0; p < PAIRS; p++) begin
        pair_i[p] <= {tile_sum_i[2 * p][28], tile_sum_i[2 * p]} + {tile_sum_i[2 * p + 1][28], tile_sum_i[2 * p + 1]};
        pair_q[p] <= {tile_sum_q[2 * p][28], tile_sum_q[2 * p]} + {tile_sum_q[2 * p + 1][28], tile_sum_q[2 * p + 1]};
      end
      pair_cs <= group_cs[2];
    end
  end

  // row sums
  always_comb begin
    half_next_i = '0;
    half_next_q = '0;
    for (int p = 0; p < PAIRS; p++) begin
      if (p < LOW_PAIRS) begin
        half_next_i[0] = half_next_i[0] + {pair_i[p][29], pair_i[p]};
        half_next_q[0] = half_next_q[0] + {pair_q[p][29], pair_q[p]};
      end else begin
        half_next_i[1] = half_next_i[1] + {pair_i[p][29], pair_i[p]};
        half_next_q[1] = half_next_q[1] + {pair_q[p][29], pair_q[p]};
      end
    end
  end

  ceq_clock_gate u_half_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (pair_ready),
    .test_enable (scan_en),
    .gclk        (half_clk)
  );

  always_ff @(posedge half_clk or negedge rst_n) begin
    if (!rst_n) begin
      half_i <= '0;
      half_q <= '0;
      half_cs <= '0;
    end else begin
      half_i <= half_next_i;
      half_q <= half_next_q;
      half_cs <= pair_cs;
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
    .pilot_chip   (frame_info[33:30]),
    .line_tap     (line_tap),
    .corr_acc     (corr_acc),
    .corr_dump    (corr_dump),
    .corr_valid   (corr_valid),
    .corr_idx     (corr_idx),
    .corr_data    (corr_data)
  );

endmodule
