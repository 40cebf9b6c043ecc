module ceq_out_stage (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 sum_valid,
  input  logic [1:0]                           sum_cs,
  input  logic [ceq_pkg::SUM_W-1:0]            sum_i,
  input  logic [ceq_pkg::SUM_W-1:0]            sum_q,
  input  logic [ceq_pkg::INFO_W-1:0]           sum_info,
  output logic                                 chip_valid,
  output logic [ceq_pkg::CHIP_W-1:0]           chip_i,
  output logic [ceq_pkg::CHIP_W-1:0]           chip_q,
  output logic [1:0]                           chip_tag,
  input  logic                                 chip_ready,
  output logic                                 drop_set,
  output logic                                 clip_set,
  output logic [1:0]                           clip_cs,
  output logic                                 despread_valid,
  output logic                                 despread_pilot,
  output logic [3:0][2*ceq_pkg::ERROR_W-1:0]   despread
);

  import ceq_pkg::SUM_W;
  import ceq_pkg::CHIP_W;
  import ceq_pkg::ERROR_W;

  localparam int DEPTH = 15;
  localparam int ENTRY_W = 2 + 2 * CHIP_W;

  logic                 scaled_valid;
  logic [1:0]           scaled_cs;
  logic [CHIP_W-1:0]    scaled_i;
  logic [CHIP_W-1:0]    scaled_q;
  logic                 scaled_first;
  logic                 scaled_last;
  logic                 scaled_pilot;
  logic [1:0]           scaled_code;
  logic [CHIP_W-1:0]    round_i;
  logic [CHIP_W-1:0]    round_q;
  logic [1:0]           code_next;
  logic                 stage_clk;
  logic                 input_clk;
  logic                 shifted_valid;
  logic [1:0]           shifted_cs;
  logic [1:0][SUM_W-8:0] shifted_part;
  logic [5:0]           shifted_info;

  logic [15:0][ENTRY_W-1:0] fifo_mem;
  logic [3:0]           write_ptr;
  logic [3:0]           read_ptr;
  logic [3:0]           fifo_count;
  logic [4:0]           occupancy;
  logic                 room;
  logic                 frame_admit;
  logic                 fifo_write;
  logic                 fifo_pop;
  logic                 output_load;
  logic [ENTRY_W-1:0]   fifo_head;
  logic [3:0]           count_hold;
  logic [3:0]           count_popped;
  logic [3:0]           read_ptr_step;

  logic [ERROR_W-1:0]   term_r;
  logic [ERROR_W-1:0]   term_i;
  logic [ERROR_W-1:0]   acc_r;
  logic [ERROR_W-1:0]   acc_i;
  logic                 unused_info;
  logic [1:0][CHIP_W-1:0] round_part;
  logic [1:0]           saturated;
  logic [1:0]           unused_round;

  // input stage
  // The sums arrive over the width of the die, so they are registered here and
  // shifted to scale before the range check and rounding of the next stage.
  ceq_clock_gate u_input_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gclk        (input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      shifted_cs <= '0;
      shifted_part <= '0;
      shifted_info <= '0;
    end else begin
      shifted_cs <= sum_cs;
      shifted_part[0] <= $signed(sum_i[SUM_W-1:7]) >>> sum_info[27:24];
      shifted_part[1] <= $signed(sum_q[SUM_W-1:7]) >>> sum_info[27:24];
      shifted_info <= {sum_cs[1] ? sum_info[33:32] : sum_info[31:30], sum_info[29:28], sum_info[7:0] == 8'd255, sum_info[7:0] == 8'd0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shifted_valid <= 1'b0;
    end else begin
      shifted_valid <= sum_valid;
    end
  end

  // output scaling
  for (genvar part = 0; part < 2; part++) begin : g_scale
    logic signed [SUM_W-8:0] shifted;
    logic signed [11:0]      bounded;
    logic signed [11:0]      rounded;

    assign shifted = shifted_part[part];

    always_comb begin
      if (shifted > 1022) begin
        bounded = 12'sd1022;
      end else if (shifted < -1025) begin
        bounded = -12'sd1025;
      end else begin
        bounded = shifted[11:0];
      end
    end

    assign saturated[part] = (shifted > 1022) | (shifted < -1025);
    assign rounded = bounded + 12'sd1;
    assign round_part[part] = rounded[CHIP_W:1];
    assign unused_round[part] = rounded[11] ^ rounded[0];
  end

  assign round_i = round_part[0];
  assign round_q = round_part[1];
  assign code_next = shifted_info[5:4];
  assign unused_info = ^{sum_info[23:8], sum_i[6:0], sum_q[6:0], unused_round};

  ceq_clock_gate u_stage_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (shifted_valid),
    .test_enable (scan_en),
    .gclk        (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_cs <= '0;
      scaled_i <= '0;
      scaled_q <= '0;
      scaled_first <= 1'b0;
      scaled_last <= 1'b0;
      scaled_pilot <= 1'b0;
      scaled_code <= '0;
    end else begin
      scaled_cs <= shifted_cs;
      scaled_i <= shifted_info[2] ? '0 : round_i;
      scaled_q <= shifted_info[2] ? '0 : round_q;
      scaled_first <= shifted_info[0];
      scaled_last <= shifted_info[1];
      scaled_pilot <= shifted_info[3];
      scaled_code <= code_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= shifted_valid;
    end
  end

  // saturation flag
  // set for the chip now entering the scaled registers; zero reload chips never count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clip_set <= 1'b0;
    end else begin
      clip_set <= shifted_valid & ~shifted_info[2] & (|saturated);
    end
  end

  assign clip_cs = scaled_cs;

  // frame admission
  assign occupancy = {1'b0, fifo_count} + {4'd0, chip_valid};
  assign room = occupancy <= 5'd12;
  assign fifo_write = scaled_valid & ((scaled_cs == 2'd0) ? room : frame_admit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_admit <= 1'b0;
      drop_set <= 1'b0;
    end else begin
      if (scaled_valid & (scaled_cs == 2'd0)) begin
        frame_admit <= room;
      end
      drop_set <= scaled_valid & (scaled_cs == 2'd0) & ~room;
    end
  end

  // chip fifo
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] entry_value;

    ceq_clock_gate u_entry_gate (
      .clk         (clk),
      .reset_n     (rst_n),
      .enable      (fifo_write & (write_ptr == 4'(e))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_value <= '0;
      end else begin
        entry_value <= {scaled_cs, scaled_i, scaled_q};
      end
    end

    assign fifo_mem[e] = entry_value;
  end

  // the pointers stop at 14, the unused slot reads zero
  assign fifo_mem[15] = '0;
  assign fifo_head = fifo_mem[read_ptr];
  assign output_load = chip_ready | ~chip_valid;
  assign fifo_pop = output_load & (fifo_count != 4'd0);

  // chip_ready only selects between precomputed values, to keep the port path short
  assign count_hold = fifo_count + {3'd0, fifo_write};
  assign count_popped = fifo_count + {3'd0, fifo_write} - 4'd1;
  assign read_ptr_step = (read_ptr == 4'(DEPTH - 1)) ? 4'd0 : read_ptr + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_write) begin
        write_ptr <= (write_ptr == 4'(DEPTH - 1)) ? 4'd0 : write_ptr + 4'd1;
      end
      if (fifo_pop) begin
        read_ptr <= read_ptr_step;
      end
      fifo_count <= fifo_pop ? count_popped : count_hold;
      // the output register holds the sixteenth entry, so fifteen words of memory suffice
      assert (!fifo_write || fifo_pop || fifo_count != 4'(DEPTH));
    end
  end

  // chip port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_valid <= 1'b0;
      chip_tag <= '0;
      chip_i <= '0;
      chip_q <= '0;
    end else begin
      if (output_load) begin
        chip_valid <= fifo_count != 4'd0;
      end
      if (fifo_pop) begin
        chip_tag <= fifo_head[ENTRY_W-1:ENTRY_W-2];
        chip_i <= fifo_head[2*CHIP_W-1:CHIP_W];
        chip_q <= fifo_head[CHIP_W-1:0];
      end
    end
  end

  // despreading against the pilot code
  always_comb begin
    term_r = (scaled_code[0] ? -ERROR_W'($signed(scaled_i)) : ERROR_W'($signed(scaled_i)))
           + (scaled_code[1] ? -ERROR_W'($signed(scaled_q)) : ERROR_W'($signed(scaled_q)));
    term_i = (scaled_code[0] ? -ERROR_W'($signed(scaled_q)) : ERROR_W'($signed(scaled_q)))
           + (scaled_code[1] ? ERROR_W'($signed(scaled_i)) : -ERROR_W'($signed(scaled_i)));
  end

  assign acc_r = (scaled_first ? '0 : despread[scaled_cs][2*ERROR_W-1:ERROR_W]) + term_r;
  assign acc_i = (scaled_first ? '0 : despread[scaled_cs][ERROR_W-1:0]) + term_i;

  for (genvar cs = 0; cs < 4; cs++) begin : g_despread
    logic                 acc_clk;
    logic [2*ERROR_W-1:0] acc_value;

    ceq_clock_gate u_acc_gate (
      .clk         (clk),
      .reset_n     (rst_n),
      .enable      (scaled_valid & (scaled_cs == 2'(cs))),
      .test_enable (scan_en),
      .gclk        (acc_clk)
    );

    always_ff @(posedge acc_clk or negedge rst_n) begin
      if (!rst_n) begin
        acc_value <= '0;
      end else begin
        acc_value <= {acc_r, acc_i};
      end
    end

    assign despread[cs] = acc_value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      despread_valid <= 1'b0;
      despread_pilot <= 1'b0;
    end else begin
      despread_valid <= scaled_valid & (scaled_cs == 2'd3) & scaled_last;
      if (scaled_valid & (scaled_cs == 2'd3) & scaled_last) begin
        despread_pilot <= scaled_pilot;
      end
    end
  end

endmodule
