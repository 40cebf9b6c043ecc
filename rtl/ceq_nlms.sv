module ceq_nlms (
  input  logic                                            clk,
  input  logic                                            rst_n,
  input  logic                                            scan_en,
  input  logic                                            corr_valid,
  input  logic [3:0]                                      corr_idx,
  input  logic [ceq_pkg::TILES-1:0][2*ceq_pkg::CORR_W-1:0] corr_data,
  input  logic                                            despread_valid,
  input  logic                                            despread_pilot,
  input  logic [3:0][2*ceq_pkg::ERROR_W-1:0]              despread,
  input  logic                                            sym_end,
  input  logic                                            sym_update,
  input  logic [1:0]                                      sym_pilot_index,
  input  logic [31:0]                                     mu,
  input  logic [15:0]                                     ref_level,
  input  logic [3:0]                                      out_scale,
  input  logic                                            active_set,
  input  logic                                            swap_done,
  output logic                                            swap_ready,
  output logic                                            init_busy,
  output logic                                            pass_busy,
  output logic [3:0][2*ceq_pkg::ERROR_W-1:0]              error,
  input  logic                                            wacc_req,
  input  logic                                            wacc_we,
  input  logic [7:0]                                      wacc_index,
  input  logic [27:0]                                     wacc_wdata,
  output logic                                            wacc_done,
  output logic [27:0]                                     wacc_rdata,
  output logic [ceq_pkg::BANKS-1:0]                       nlms_req,
  output logic [ceq_pkg::BANKS-1:0]                       nlms_we,
  output logic [ceq_pkg::BANKS-1:0][5:0]                  nlms_addr,
  output logic [ceq_pkg::BANKS-1:0][63:0]                 nlms_wdata,
  output logic [ceq_pkg::BANKS-1:0][63:0]                 nlms_bmask,
  input  logic [ceq_pkg::BANKS-1:0]                       nlms_grant,
  input  logic [ceq_pkg::BANKS-1:0][63:0]                 nlms_rdata,
  input  logic [ceq_pkg::BANKS-1:0]                       nlms_rvalid
);

  import ceq_pkg::TAPS;
  import ceq_pkg::TILES;
  import ceq_pkg::BANKS;
  import ceq_pkg::CORR_W;
  import ceq_pkg::ERROR_W;

  localparam int TAG_W = 9;
  localparam int ZW = 2 * CORR_W;
  localparam logic [1:0] KIND_ENERGY = 2'd0;
  localparam logic [1:0] KIND_PRODUCT = 2'd1;
  localparam logic [1:0] KIND_GAIN = 2'd2;
  localparam logic [1:0] KIND_STEP = 2'd3;
  localparam int DEADLINE = 24 * 39 + 29;
  localparam int PAIRS = (TILES + 1) / 2;
  localparam int PASS_BANKS = (TILES + 1) / 2;
  localparam int WEIGHTS = 8 * TAPS;

  typedef enum logic [1:0] {
    WACC_IDLE,
    WACC_BUSY,
    WACC_HOLD
  } wacc_t;

  // symbol settings
  logic [31:0]              mu_held;
  logic [15:0]              ref_held;
  logic [3:0]               scale_held;
  logic [1:0]               index_held;
  logic                     setting_clk;

  // error
  logic [3:0][ERROR_W-1:0]  error_r;
  logic [3:0][ERROR_W-1:0]  error_i;
  logic [ERROR_W-1:0]       ref_plus;
  logic [ERROR_W-1:0]       ref_minus;
  logic                     stream1_negative;
  logic                     error_clk;
  logic                     error_ready;

  // pass sequence
  logic                     pass_begin;
  logic                     filling;
  logic [3:0]               fill_count;
  logic                     energy_run;
  logic [5:0]               energy_count;
  logic                     step_run;
  logic [8:0]               step_count;
  logic                     draining;
  logic                     ports_busy;
  logic                     snapshot_load;
  logic                     snapshot_rotate;
  logic [TILES-1:0][ZW-1:0] tail;
  logic [7:0][ZW-1:0]       lane_z;
  logic                     energy_pair_last;
  logic                     energy_last;
  logic [5:0]               energy_count_next;
  logic                     step_bank_last;
  logic                     step_last;
  logic [8:0]               step_count_next;

  // operation issue
  logic                     issue_gain;
  logic                     issue_energy;
  logic                     issue_step;
  logic                     issue_valid;
  logic [TAG_W-1:0]         issue_tag;
  logic [2:0]               lane_a;
  logic [1:0]               lane_b;
  logic [ZW-1:0]            z_a;
  logic [ZW-1:0]            z_b;
  logic [1:0]               step_cs;
  logic [1:0]               step_bank;
  logic                     step_high;
  logic                     step_carrier_ready;
  logic [1:0]               gain_cs;
  logic signed [20:0]       x_rr;
  logic signed [25:0]       y_rr;
  logic signed [20:0]       x_ii;
  logic signed [20:0]       y_ii;
  logic signed [20:0]       x_ri;
  logic signed [20:0]       y_ri;
  logic signed [20:0]       x_ir;
  logic signed [25:0]       y_ir;
  logic [7:0]               gain_mu;
  logic signed [20:0]       gain_error_r;
  logic signed [20:0]       gain_error_i;
  logic signed [25:0]       gain_product;

  // product side
  logic                     product_valid;
  logic [TAG_W-1:0]         product_tag;
  logic signed [47:0]       prod_r;
  logic signed [47:0]       prod_i;
  logic [1:0]               product_kind;
  logic [1:0]               product_cs;
  logic [47:0]              energy_acc;
  logic                     energy_clk;
  logic                     scaled_valid;
  logic [TAG_W-1:0]         scaled_tag;
  logic signed [17:0]       scaled_r;
  logic signed [17:0]       scaled_i;
  logic [1:0]               scaled_kind;
  logic [1:0]               scaled_cs;
  logic [1:0]               scaled_bank;
  logic                     scaled_high;

  // reciprocal and gains
  logic [1:0]               recip_pending;
  logic                     recip_start;
  logic                     recip_carrier;
  logic                     recip_busy;
  logic                     recip_done;
  logic                     recip_zero;
  logic [5:0]               recip_lead;
  logic [16:0]              recip_value;
  logic [1:0][5:0]          step_shift;
  logic [6:0]               lead_excess;
  logic [1:0]               gain_pending;
  logic [1:0]               gains_ready;
  logic                     gain_run;
  logic                     gain_carrier;
  logic [2:0]               gain_step;
  logic                     gain_hold;
  logic [3:0][35:0]         gain_word;
  logic [3:0]               gain_load;
  logic [3:0][35:0]         gain_next;

  // ports
  logic [BANKS-1:0]         port_alloc;
  logic [BANKS-1:0]         port_space;
  logic [BANKS-1:0]         port_fill;
  logic [BANKS-1:0]         port_passing;
  logic [BANKS-1:0]         port_initializing;
  logic [BANKS-1:0]         port_access_start;
  logic [BANKS-1:0]         port_write_done;
  logic [BANKS-1:0]         port_read_done;
  logic [29:0]              fill_data;

  // indirect access
  wacc_t                    wacc_state;
  logic [7:0]               wacc_cs;
  logic [7:0]               wacc_antenna;
  logic [7:0]               wacc_tap;
  logic                     wacc_beyond;
  logic                     wacc_outside;
  logic [1:0]               wacc_bank_next;
  logic                     wacc_high_next;
  logic [4:0]               wacc_word;
  logic [1:0]               wacc_bank;
  logic                     wacc_high;
  logic [13:0]              wacc_i;
  logic [13:0]              wacc_q;
  logic [63:0]              wacc_source;
  logic                     wacc_start;
  logic                     unused_bits;

  // symbol settings, taken at the end of every symbol
  ceq_clock_gate u_setting_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (sym_end),
    .test_enable (scan_en),
    .gclk        (setting_clk)
  );

  always_ff @(posedge setting_clk or negedge rst_n) begin
    if (!rst_n) begin
      mu_held <= '0;
      ref_held <= '0;
      scale_held <= '0;
      index_held <= '0;
    end else begin
      mu_held <= mu;
      ref_held <= ref_level;
      scale_held <= out_scale;
      index_held <= sym_pilot_index;
    end
  end

  // despread error of every pilot symbol
  assign stream1_negative = index_held[0] ^ index_held[1];
  assign ref_plus = {4'd0, ref_held};
  assign ref_minus = -{4'd0, ref_held};

  ceq_clock_gate u_error_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (despread_valid & despread_pilot),
    .test_enable (scan_en),
    .gclk        (error_clk)
  );

  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_r <= '0;
      error_i <= '0;
    end else begin
      for (int cs = 0; cs < 4; cs++) begin
        error_r[cs] <= (((cs % 2) == 1) && stream1_negative ? ref_minus : ref_plus) - despread[cs][2*ERROR_W-1:ERROR_W];
        error_i[cs] <= (((cs % 2) == 1) && stream1_negative ? ref_minus : ref_plus) - despread[cs][ERROR_W-1:0];
      end
    end
  end

  for (genvar cs = 0; cs < 4; cs++) begin : g_error
    assign error[cs] = {error_r[cs], error_i[cs]};
  end

  // pass sequence
  assign pass_begin = sym_end & sym_update;
  assign snapshot_load = filling & corr_valid;
  assign ports_busy = |port_passing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_busy <= 1'b0;
      swap_ready <= 1'b0;
      filling <= 1'b0;
      fill_count <= '0;
      energy_run <= 1'b0;
      energy_count <= '0;
      step_run <= 1'b0;
      step_count <= '0;
      draining <= 1'b0;
      error_ready <= 1'b0;
    end else begin
      if (pass_begin) begin
        pass_busy <= 1'b1;
        filling <= 1'b1;
        fill_count <= '0;
        error_ready <= 1'b0;
      end else if (swap_done & swap_ready) begin
        pass_busy <= 1'b0;
      end
      if (despread_valid & pass_busy) begin
        error_ready <= 1'b1;
      end
      if (snapshot_load) begin
        fill_count <= fill_count + 4'd1;
        if (fill_count == 4'd15) begin
          filling <= 1'b0;
          energy_run <= 1'b1;
          energy_count <= '0;
        end
      end
      if (issue_energy) begin
        energy_count <= energy_count_next;
        if (energy_last) begin
          energy_run <= 1'b0;
          step_run <= 1'b1;
          step_count <= '0;
        end
      end
      if (issue_step) begin
        step_count <= step_count_next;
        if (step_last) begin
          step_run <= 1'b0;
          draining <= 1'b1;
        end
      end
      if (draining & ~ports_busy & ~step_run) begin
        draining <= 1'b0;
        swap_ready <= 1'b1;
      end else if (swap_done) begin
        swap_ready <= 1'b0;
      end
    end
  end

  // correlation snapshot
  ceq_nlms_snapshot u_snapshot (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (snapshot_load),
    .rotate  (snapshot_rotate),
    .lane_in (corr_data),
    .tail    (tail)
  );

  // Lanes beyond the last tile read as zero. With an odd tile count the last
  // bank holds its one tile in the high half, and its low half takes a zero step
  // so that the word is written back unchanged there.
  for (genvar k = 0; k < 8; k++) begin : g_lane
    if (k < TILES) begin : g_tile
      assign lane_z[k] = tail[k];
    end else begin : g_none
      assign lane_z[k] = '0;
    end
  end

  // energy count {index, pair}, pairs of lanes per index
  assign energy_pair_last = energy_count[1:0] == 2'(PAIRS - 1);
  assign energy_last = (energy_count[5:2] == 4'd15) & energy_pair_last;

  if (PAIRS == 4) begin : g_energy_all
    assign energy_count_next = energy_count + 6'd1;
  end else begin : g_energy_part
    assign energy_count_next = energy_pair_last ? {energy_count[5:2] + 4'd1, 2'd0} : energy_count + 6'd1;
  end

  // step count {index, stream, bank, half}, over the banks that hold tiles
  assign step_bank_last = step_bank == 2'(PASS_BANKS - 1);
  assign step_last = (step_count[8:3] == 6'd31) & step_bank_last & step_high;

  if (PASS_BANKS == BANKS) begin : g_step_all
    assign step_count_next = step_count + 9'd1;
  end else begin : g_step_part
    assign step_count_next = (step_bank_last & step_high) ? {step_count[8:3] + 6'd1, 3'd0} : step_count + 9'd1;
  end

  // energy takes lanes 2p and 2p+1 together with one square in each multiplier,
  // and a weight step takes one lane (banks 2 and 3 hold the odd tile low)
  assign step_cs = {step_count[7], step_count[3]};
  assign step_bank = step_count[2:1];
  assign step_high = step_count[0];
  assign step_carrier_ready = gains_ready[step_count[7]];
  assign lane_a = issue_energy ? {energy_count[1:0], 1'b0} : {step_bank, step_high ^ step_bank[1]};
  assign lane_b = energy_count[1:0];
  assign z_a = lane_z[lane_a];
  assign z_b = lane_z[{lane_b, 1'b1}];

  assign gain_cs = {gain_carrier, gain_step[0]};
  assign issue_gain = gain_run & ~gain_hold & ((gain_step == 3'd0) | (gain_step == 3'd1) | (gain_step == 3'd4) | (gain_step == 3'd5));
  assign issue_energy = energy_run & ~issue_gain;
  assign issue_step = step_run & ~issue_gain & step_carrier_ready & (step_high | port_space[step_bank]);
  assign issue_valid = issue_gain | issue_energy | issue_step;
  assign snapshot_rotate = (issue_energy & energy_pair_last) | (issue_step & step_count[3] & step_bank_last & step_high);

  assign gain_mu = mu_held[8*gain_cs +: 8];
  assign gain_error_r = 21'(signed'(error_r[gain_cs]));
  assign gain_error_i = -21'(signed'(error_i[gain_cs]));
  assign gain_product = 26'(gain_word[gain_cs][24:0]);

  always_comb begin
    issue_tag = '0;
    x_rr = '0;
    y_rr = '0;
    x_ii = '0;
    y_ii = '0;
    x_ri = '0;
    y_ri = '0;
    x_ir = '0;
    y_ir = '0;
    if (issue_gain) begin
      if (gain_step[2]) begin
        issue_tag = {KIND_GAIN, gain_cs, 5'd0};
        x_rr = gain_error_r;
        x_ii = gain_error_i;
        x_ri = gain_error_r;
        x_ir = gain_error_i;
        y_rr = gain_product;
        y_ir = gain_product;
      end else begin
        issue_tag = {KIND_PRODUCT, gain_cs, 5'd0};
        x_rr = 21'(gain_mu);
        y_rr = 26'(recip_value);
      end
    end else if (issue_energy) begin
      issue_tag = {KIND_ENERGY, energy_count[5], 1'b0, 3'd0, energy_count[4:0] == 5'd0, (energy_count[4:2] == 3'd7) & energy_pair_last};
      x_rr = z_a[ZW-1:CORR_W];
      y_rr = 26'($signed(z_a[ZW-1:CORR_W]));
      x_ii = z_a[CORR_W-1:0];
      y_ii = z_a[CORR_W-1:0];
      x_ri = z_b[ZW-1:CORR_W];
      y_ri = z_b[ZW-1:CORR_W];
      x_ir = z_b[CORR_W-1:0];
      y_ir = 26'($signed(z_b[CORR_W-1:0]));
    end else begin
      issue_tag = {KIND_STEP, step_cs, step_bank, step_high, 2'd0};
      x_rr = z_a[ZW-1:CORR_W];
      x_ii = z_a[CORR_W-1:0];
      x_ri = z_a[ZW-1:CORR_W];
      x_ir = z_a[CORR_W-1:0];
      y_rr = 26'($signed(gain_word[step_cs][35:18]));
      y_ii = 21'($signed(gain_word[step_cs][17:0]));
      y_ri = 21'($signed(gain_word[step_cs][17:0]));
      y_ir = 26'($signed(gain_word[step_cs][35:18]));
    end
  end

  // complex multiplier
  ceq_nlms_cmul #(
    .TAG_W (TAG_W)
  ) u_cmul (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (issue_valid),
    .in_energy (issue_energy),
    .in_tag    (issue_tag),
    .x_rr      (x_rr),
    .y_rr      (y_rr),
    .x_ii      (x_ii),
    .y_ii      (y_ii),
    .x_ri      (x_ri),
    .y_ri      (y_ri),
    .x_ir      (x_ir),
    .y_ir      (y_ir),
    .out_valid (product_valid),
    .out_tag   (product_tag),
    .prod_r    (prod_r),
    .prod_i    (prod_i)
  );

  assign product_kind = product_tag[8:7];
  assign product_cs = product_tag[6:5];

  // tap energy
  ceq_clock_gate u_energy_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (product_valid & (product_kind == KIND_ENERGY)),
    .test_enable (scan_en),
    .gclk        (energy_clk)
  );

  always_ff @(posedge energy_clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_acc <= '0;
    end else begin
      energy_acc <= (product_tag[1] ? 48'd0 : energy_acc) + prod_r + prod_i;
    end
  end

  // carrier 0 starts the reciprocal right after its last energy term, before
  // carrier 1 overwrites the accumulator. carrier 1 also waits until the gain
  // sequencer has issued both products that use the previous reciprocal.
  assign recip_start = (recip_pending != 2'd0) & ~recip_busy & (gain_pending == 2'd0) & ~(gain_run & (gain_step < 3'd2));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recip_pending <= '0;
      recip_carrier <= 1'b0;
    end else begin
      if (recip_start) begin
        recip_carrier <= ~recip_pending[0];
        if (recip_pending[0]) begin
          recip_pending[0] <= 1'b0;
        end else begin
          recip_pending[1] <= 1'b0;
        end
      end
      if (product_valid & (product_kind == KIND_ENERGY) & product_tag[0]) begin
        recip_pending[product_cs[1]] <= 1'b1;
      end
    end
  end

  ceq_nlms_recip u_recip (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .start   (recip_start),
    .energy  (energy_acc),
    .busy    (recip_busy),
    .done    (recip_done),
    .zero    (recip_zero),
    .lead    (recip_lead),
    .recip   (recip_value)
  );

  // gain sequence
  assign lead_excess = {1'b0, recip_lead} - 7'd8 - {3'd0, scale_held};
  assign gain_hold = (gain_step == 3'd4) & ~error_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_shift <= '0;
      gain_pending <= '0;
      gains_ready <= '0;
      gain_run <= 1'b0;
      gain_carrier <= 1'b0;
      gain_step <= '0;
    end else begin
      if (pass_begin) begin
        gains_ready <= '0;
      end
      if (recip_done) begin
        step_shift[recip_carrier] <= (recip_zero | lead_excess[6]) ? 6'd0 : lead_excess[5:0];
        if (recip_zero) begin
          gains_ready[recip_carrier] <= 1'b1;
        end else begin
          gain_pending[recip_carrier] <= 1'b1;
        end
      end
      if (!gain_run && (gain_pending != 2'd0)) begin
        gain_run <= 1'b1;
        gain_step <= '0;
        gain_carrier <= ~gain_pending[0];
        if (gain_pending[0]) begin
          gain_pending[0] <= 1'b0;
        end else begin
          gain_pending[1] <= 1'b0;
        end
      end else if (gain_run && !gain_hold) begin
        gain_step <= gain_step + 3'd1;
        if (gain_step == 3'd5) begin
          gain_run <= 1'b0;
        end
      end
      if (scaled_valid && (scaled_kind == KIND_GAIN) && scaled_cs[0]) begin
        gains_ready[scaled_cs[1]] <= 1'b1;
      end
    end
  end

  always_comb begin
    for (int cs = 0; cs < 4; cs++) begin
      gain_load[cs] = 1'b0;
      gain_next[cs] = gain_word[cs];
      if (recip_done && recip_zero && (recip_carrier == cs[1])) begin
        gain_load[cs] = 1'b1;
        gain_next[cs] = '0;
      end
      if (product_valid && (product_kind == KIND_PRODUCT) && (product_cs == 2'(cs))) begin
        gain_load[cs] = 1'b1;
        gain_next[cs] = {11'd0, prod_r[24:0]};
      end
      if (scaled_valid && (scaled_kind == KIND_GAIN) && (scaled_cs == 2'(cs))) begin
        gain_load[cs] = 1'b1;
        gain_next[cs] = {scaled_r, scaled_i};
      end
    end
  end

  for (genvar cs = 0; cs < 4; cs++) begin : g_gain
    logic        gain_clk;
    logic [35:0] gain_value;

    ceq_clock_gate u_gain_gate (
      .clk         (clk),
      .reset_n     (rst_n),
      .enable      (gain_load[cs]),
      .test_enable (scan_en),
      .gclk        (gain_clk)
    );

    always_ff @(posedge gain_clk or negedge rst_n) begin
      if (!rst_n) begin
        gain_value <= '0;
      end else begin
        gain_value <= gain_next[cs];
      end
    end

    assign gain_word[cs] = gain_value;
  end

  // rounding and saturation of gains and weight steps
  ceq_nlms_scale #(
    .TAG_W (TAG_W)
  ) u_scale (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (product_valid & product_kind[1]),
    .in_gain   (product_kind == KIND_GAIN),
    .in_shift  (step_shift[product_cs[1]]),
    .in_tag    (product_tag),
    .in_r      (prod_r),
    .in_i      (prod_i),
    .out_valid (scaled_valid),
    .out_tag   (scaled_tag),
    .out_r     (scaled_r),
    .out_i     (scaled_i)
  );

  assign scaled_kind = scaled_tag[8:7];
  assign scaled_cs = scaled_tag[6:5];
  assign scaled_bank = scaled_tag[4:3];
  assign scaled_high = scaled_tag[2];
  assign fill_data = {scaled_r[14:0], scaled_i[14:0]};

  // bank ports
  for (genvar b = 0; b < BANKS; b++) begin : g_port
    assign port_alloc[b] = issue_step & ~step_high & (step_bank == 2'(b));
    assign port_fill[b] = scaled_valid & (scaled_kind == KIND_STEP) & (scaled_bank == 2'(b));
    assign port_access_start[b] = wacc_start & ~wacc_beyond & (wacc_bank_next == 2'(b));

    ceq_nlms_port #(
      .BANK (b)
    ) u_port (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .active_set        (active_set),
      .pass_start        (issue_energy & energy_last & (b < PASS_BANKS)),
      .alloc             (port_alloc[b]),
      .space             (port_space[b]),
      .fill_valid        (port_fill[b]),
      .fill_high         (scaled_high),
      .fill_data         (fill_data),
      .passing           (port_passing[b]),
      .initializing      (port_initializing[b]),
      .access_start      (port_access_start[b]),
      .access_write      (wacc_we),
      .access_word       (wacc_word),
      .access_high       (wacc_high_next),
      .access_data       ({wacc_i, wacc_q}),
      .access_write_done (port_write_done[b]),
      .access_read_done  (port_read_done[b]),
      .req               (nlms_req[b]),
      .we                (nlms_we[b]),
      .addr              (nlms_addr[b]),
      .wdata             (nlms_wdata[b]),
      .bmask             (nlms_bmask[b]),
      .grant             (nlms_grant[b]),
      .rdata             (nlms_rdata[b]),
      .rvalid            (nlms_rvalid[b])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
    end else begin
      init_busy <= |port_initializing;
    end
  end

  // The weight index is cs * 2 TAPS + a * TAPS + j. Tile j / 4 reads it from
  // bank j / 8 in word 8 cs + 4 a + j mod 4, and banks 2 and 3 hold the odd
  // tile low.
  assign wacc_cs = wacc_index / 8'(2 * TAPS);
  assign wacc_antenna = (wacc_index / 8'(TAPS)) % 8'd2;
  assign wacc_tap = wacc_index % 8'(TAPS);
  assign wacc_bank_next = wacc_tap[4:3];
  assign wacc_high_next = wacc_tap[2] ^ wacc_tap[4];
  assign wacc_word = {wacc_cs[1:0], wacc_antenna[0], wacc_tap[1:0]};

  // Below 32 taps an index beyond the last weight reaches no bank, and its
  // access ends without one: a write is dropped and a read returns 0.
  if (WEIGHTS < 256) begin : g_beyond
    logic outside;

    assign wacc_beyond = wacc_index >= 8'(WEIGHTS);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        outside <= 1'b0;
      end else if (wacc_start) begin
        outside <= wacc_beyond;
      end
    end

    assign wacc_outside = outside;
  end else begin : g_within
    assign wacc_beyond = 1'b0;
    assign wacc_outside = 1'b0;
  end

  // indirect weight access, held off during initialization and while a pass
  // reads and writes the weights
  assign wacc_i = (wacc_wdata[27:14] == 14'h2000) ? 14'h2001 : wacc_wdata[27:14];
  assign wacc_q = (wacc_wdata[13:0] == 14'h2000) ? 14'h2001 : wacc_wdata[13:0];
  assign wacc_start = (wacc_state == WACC_IDLE) & wacc_req & ~init_busy & ~(pass_busy & ~swap_ready);
  assign wacc_source = nlms_rdata[wacc_bank];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wacc_state <= WACC_IDLE;
      wacc_bank <= '0;
      wacc_high <= 1'b0;
      wacc_done <= 1'b0;
      wacc_rdata <= '0;
    end else begin
      wacc_done <= 1'b0;
      case (wacc_state)
        WACC_IDLE: begin
          if (wacc_start) begin
            wacc_bank <= wacc_bank_next;
            wacc_high <= wacc_high_next;
            wacc_state <= WACC_BUSY;
          end
        end
        WACC_BUSY: begin
          if (port_write_done[wacc_bank] | (wacc_outside & wacc_we)) begin
            wacc_done <= 1'b1;
            wacc_state <= WACC_HOLD;
          end else if (port_read_done[wacc_bank] | wacc_outside) begin
            wacc_done <= 1'b1;
            wacc_rdata <= (wacc_high ? wacc_source[59:32] : wacc_source[27:0]) & {28{~wacc_outside}};
            wacc_state <= WACC_HOLD;
          end
        end
        default: begin
          if (!wacc_req) begin
            wacc_state <= WACC_IDLE;
          end
        end
      endcase
    end
  end

  assign unused_bits = ^{wacc_source[63:60], wacc_source[31:28], scaled_tag[1:0], wacc_cs[7:2], wacc_antenna[7:1], wacc_tap[7:5]};

  // sequence checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!snapshot_load || (corr_idx == fill_count));
      assert (!pass_begin || !pass_busy);
      assert (!(recip_pending[0] && recip_busy));
      assert (!(recip_pending[0] && !recip_start));
    end
  end

  // frames last at least 39 cycles, so cycle 30 of chip 256(k+1)+23 comes no
  // earlier than DEADLINE cycles after sym_end, and the counter feeds only this check
  logic [9:0] pass_age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_age <= '0;
    end else begin
      pass_age <= (pass_busy & ~swap_ready) ? pass_age + 10'd1 : 10'd0;
      assert (pass_age < 10'(DEADLINE));
    end
  end

endmodule
