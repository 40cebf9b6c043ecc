module ceq_regs
  import ceq_pkg::*;
(
  input  logic            clk_cfg,
  input  logic            rst_cfg_n,
  input  logic [15:0]     cfg_addr,
  input  logic [31:0]     cfg_wdata,
  input  logic            cfg_write,
  input  logic            cfg_req,
  output logic [31:0]     cfg_rdata,
  output logic            cfg_ack,

  input  logic            clk_core,
  input  logic            rst_core_n,
  input  logic            rst_core_port_n,
  input  logic            test_mode,
  input  logic            scan_en,

  input  logic            sym_latch,
  input  logic [23:0]     chip_count,
  input  logic [23:0]     last_swap,
  input  logic            backlog_set,
  input  logic            swap_late,
  input  logic            smp_ovf,
  input  logic            seq_err_set,
  input  logic            drop_set,
  input  logic            clip_set,
  input  logic [1:0]      clip_cs,

  input  logic            pilot_en,
  input  logic            pilot_on,
  output logic            pilot_arm,
  output logic            pilot_disarm,
  output logic [15:0]     start_symbol,
  output logic [7:0]      start_word,

  input  logic            init_busy,
  input  logic            pass_busy,
  input  logic [3:0][39:0] error,
  output logic            wacc_req,
  output logic            wacc_we,
  output logic [7:0]      wacc_index,
  output logic [27:0]     wacc_wdata,
  input  logic            wacc_done,
  input  logic [27:0]     wacc_rdata,

  output logic            adapt_en,
  output logic [3:0]      out_scale,
  output logic [31:0]     mu,
  output logic [15:0]     ref_level,
  output logic [3:0][7:0] window,
  output logic            window_reload
);

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_DROP_COUNT = 16'h0003;
  localparam logic [15:0] ADDR_CHIP_COUNT = 16'h0004;
  localparam logic [15:0] ADDR_PILOT_START = 16'h0005;
  localparam logic [15:0] ADDR_REF = 16'h0006;
  localparam logic [15:0] ADDR_MU = 16'h0007;
  localparam logic [15:0] ADDR_WINDOW = 16'h0008;
  localparam logic [15:0] ADDR_LAST_SWAP = 16'h000C;
  localparam logic [15:0] ADDR_WADDR = 16'h000D;
  localparam logic [15:0] ADDR_WDATA = 16'h000E;
  localparam logic [15:0] ADDR_ERROR = 16'h0010;
  localparam logic [15:0] ADDR_CLIP_COUNT = 16'h0018;

  localparam logic [31:0] ID_VALUE = 32'h0CE00400 + 32'(TAPS);
  localparam logic [3:0] OUT_SCALE_DEFAULT = 4'd6;
  localparam logic [15:0] REF_DEFAULT = 16'h4000;
  localparam logic [31:0] MU_DEFAULT = 32'h40404040;

  // clk_cfg port registers
  logic [15:0] port_addr;
  logic [31:0] port_wdata;
  logic        port_write;
  logic        port_req;

  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      port_addr <= '0;
      port_wdata <= '0;
      port_write <= 1'b0;
      port_req <= 1'b0;
    end else begin
      port_addr <= cfg_addr;
      port_wdata <= cfg_wdata;
      port_write <= cfg_write;
      port_req <= cfg_req;
    end
  end

  // clk_cfg handshake
  logic        core_ack;
  logic        core_ack_sync;
  logic [1:0]  ack_settle;
  logic        xfer_req;
  logic        xfer_take;
  logic        xfer_done;
  logic        ack_pending;
  logic        xfer_clk;
  logic [15:0] xfer_addr;
  logic [31:0] xfer_wdata;
  logic        xfer_write;
  logic [31:0] read_hold;
  logic        cfg_rdata_load;
  logic        cfg_rdata_clk;

  // A core reset also clears the acknowledge on its way to clk_cfg, the held request and
  // the pending acknowledge, so that an access that the reset undoes is not acknowledged.
  // The master still holds its request, which is taken again and made after the
  // initialization. cfg_ack keeps the clk_cfg reset alone, because it must not fall while
  // cfg_req is high.
  logic rst_core_cfg_n;
  logic rst_ack_n;

  // taken from the port, so that this reset crosses into clk_cfg through its own synchronizer
  ceq_reset_sync u_core_cfg_sync (
    .clk       (clk_cfg),
    .rst_in_n  (rst_core_port_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_cfg_n)
  );

  assign rst_ack_n = rst_cfg_n & rst_core_cfg_n;

  ceq_sync u_ack_sync (
    .clk   (clk_cfg),
    .rst_n (rst_ack_n),
    .d     (core_ack),
    .q     (core_ack_sync)
  );

  // the synchronized ack reads low for two edges after reset whatever the core holds,
  // so no request is taken until it shows the core's real level
  always_ff @(posedge clk_cfg or negedge rst_ack_n) begin
    if (!rst_ack_n) begin
      ack_settle <= 2'b00;
    end else begin
      ack_settle <= {ack_settle[0], 1'b1};
    end
  end

  assign xfer_take = port_req & ~cfg_ack & ~ack_pending & ~xfer_req & ~core_ack_sync & ack_settle[1];
  assign xfer_done = xfer_req & core_ack_sync;

  always_ff @(posedge clk_cfg or negedge rst_ack_n) begin
    if (!rst_ack_n) begin
      xfer_req <= 1'b0;
    end else if (xfer_take) begin
      xfer_req <= 1'b1;
    end else if (xfer_done) begin
      xfer_req <= 1'b0;
    end
  end

  // The read data load and the acknowledge are one edge apart. A core reset that falls at
  // the load edge clears ack_pending before the next edge, so no acknowledge follows a load
  // that the reset may have cut; one that falls at the acknowledge edge finds the data
  // loaded, and cfg_ack then rises or the request is taken again, either as specified.
  always_ff @(posedge clk_cfg or negedge rst_ack_n) begin
    if (!rst_ack_n) begin
      ack_pending <= 1'b0;
    end else begin
      ack_pending <= xfer_done;
    end
  end

  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      cfg_ack <= 1'b0;
    end else if (ack_pending) begin
      cfg_ack <= 1'b1;
    end else if (!port_req) begin
      cfg_ack <= 1'b0;
    end
  end

  // the held request has no reset and its gate stays shut in reset, so a clk_cfg reset
  // cannot change it while the core samples it
  ceq_clock_gate u_xfer_gate (
    .clk         (clk_cfg),
    .reset_n     (1'b1),
    .enable      (xfer_take),
    .test_enable (scan_en),
    .gclk        (xfer_clk)
  );

  always_ff @(posedge xfer_clk) begin
    xfer_addr <= port_addr;
    xfer_wdata <= port_wdata;
    xfer_write <= port_write;
  end

  // read data register
  assign cfg_rdata_load = xfer_done & ~xfer_write;

  ceq_clock_gate u_cfg_rdata_gate (
    .clk         (clk_cfg),
    .reset_n     (rst_cfg_n),
    .enable      (cfg_rdata_load),
    .test_enable (scan_en),
    .gclk        (cfg_rdata_clk)
  );

  always_ff @(posedge cfg_rdata_clk or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= read_hold;
    end
  end

  // clk_core request sequence
  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    WEIGHT,
    ACKNOWLEDGE
  } access_state_t;

  access_state_t state;
  logic          req_sync;
  logic          capture;
  logic          cmd_clk;
  logic [15:0]   cmd_addr;
  logic [31:0]   cmd_wdata;
  logic          cmd_write;
  logic          abandoned;
  logic          weight_done;

  ceq_sync u_req_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (xfer_req),
    .q     (req_sync)
  );

  // init_busy is high from reset until the default set is written
  assign capture = (state == IDLE) & req_sync & ~init_busy;
  assign weight_done = (state == WEIGHT) & wacc_done;

  ceq_clock_gate u_cmd_gate (
    .clk         (clk_core),
    .reset_n     (rst_core_n),
    .enable      (capture),
    .test_enable (scan_en),
    .gclk        (cmd_clk)
  );

  always_ff @(posedge cmd_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cmd_addr <= '0;
      cmd_wdata <= '0;
      cmd_write <= 1'b0;
    end else begin
      cmd_addr <= xfer_addr;
      cmd_wdata <= xfer_wdata;
      cmd_write <= xfer_write;
    end
  end

  // address decode
  logic         execute;
  logic         hit_wdata;
  logic         write_control;
  logic         write_status;
  logic         write_drop_count;
  logic         write_pilot_start;
  logic         write_ref;
  logic         write_mu;
  logic [3:0]   write_window;
  logic         write_waddr;

  assign execute = (state == EXECUTE);
  assign hit_wdata = (cmd_addr == ADDR_WDATA);
  assign write_control = execute & cmd_write & (cmd_addr == ADDR_CONTROL);
  assign write_status = execute & cmd_write & (cmd_addr == ADDR_STATUS);
  assign write_drop_count = execute & cmd_write & (cmd_addr == ADDR_DROP_COUNT);
  assign write_pilot_start = execute & cmd_write & (cmd_addr == ADDR_PILOT_START);
  assign write_ref = execute & cmd_write & (cmd_addr == ADDR_REF);
  assign write_mu = execute & cmd_write & (cmd_addr == ADDR_MU);
  assign write_waddr = execute & cmd_write & (cmd_addr == ADDR_WADDR);

  for (genvar r = 0; r < 4; r++) begin : g_window_decode
    assign write_window[r] = execute & cmd_write & (cmd_addr == ADDR_WINDOW + 16'(r));
  end

  // access state
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state <= IDLE;
      core_ack <= 1'b0;
      wacc_req <= 1'b0;
      abandoned <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (capture) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          abandoned <= 1'b0;
          if (hit_wdata) begin
            state <= WEIGHT;
            wacc_req <= 1'b1;
          end else begin
            state <= ACKNOWLEDGE;
            core_ack <= 1'b1;
          end
        end
        // a request dropped by a clk_cfg reset during the weight access gets no acknowledge,
        // so that a request taken after the reset is not answered by this access
        WEIGHT: begin
          if (!req_sync) begin
            abandoned <= 1'b1;
          end
          if (wacc_done) begin
            wacc_req <= 1'b0;
            if (abandoned | ~req_sync) begin
              state <= IDLE;
            end else begin
              state <= ACKNOWLEDGE;
              core_ack <= 1'b1;
            end
          end
        end
        ACKNOWLEDGE: begin
          if (!req_sync) begin
            state <= IDLE;
            core_ack <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
          core_ack <= 1'b0;
        end
      endcase
    end
  end

  // indirect weight command
  logic        wacc_load;
  logic        wacc_clk;
  logic [7:0]  waddr;

  assign wacc_load = execute & hit_wdata;

  ceq_clock_gate u_wacc_gate (
    .clk         (clk_core),
    .reset_n     (rst_core_n),
    .enable      (wacc_load),
    .test_enable (scan_en),
    .gclk        (wacc_clk)
  );

  always_ff @(posedge wacc_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      wacc_we <= 1'b0;
      wacc_index <= '0;
      wacc_wdata <= '0;
    end else begin
      wacc_we <= cmd_write;
      wacc_index <= waddr;
      wacc_wdata <= cmd_wdata[27:0];
    end
  end

  // shadow settings
  logic        control_clk;
  logic        pilot_start_clk;
  logic        ref_clk;
  logic        mu_clk;
  logic        waddr_clk;
  logic [3:0]  window_clk;
  logic        adapt_en_shadow;
  logic [3:0]  out_scale_shadow;
  logic [15:0] ref_shadow;
  logic [31:0] mu_shadow;
  logic [3:0][7:0] window_shadow;

  ceq_clock_gate u_control_gate (
    .clk         (clk_core),
    .reset_n     (rst_core_n),
    .enable      (write_control),
    .test_enable (scan_en),
    .gclk        (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      adapt_en_shadow <= 1'b0;
      out_scale_shadow <= OUT_SCALE_DEFAULT;
    end else begin
      adapt_en_shadow <= cmd_wdata[0];
      out_scale_shadow <= cmd_wdata[11:8];
    end
  end

  ceq_clock_gate u_pilot_start_gate (
    .clk         (clk_core),
    .reset_n     (rst_core_n),
    .enable      (write_pilot_start),
    .test_enable (scan_en),
    .gclk        (pilot_start_clk)
  );

  always_ff @(posedge pilot_start_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      start_symbol <= '0;
      start_word <= '0;
    end else begin
      start_symbol <= cmd_wdata[15:0];
      start_word <= cmd_wdata[23:16];
    end
  end

  ceq_clock_gate u_ref_gate (
    .clk         (clk_core),
    .reset_n     (rst_core_n),
    .enable      (write_ref),
    .test_enable (scan_en),
    .gclk        (ref_clk)
  );

  always_ff @(posedge ref_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ref_shadow <= REF_DEFAULT;
    end else begin
      ref_shadow <= cmd_wdata[15:0];
    end
  end

  ceq_clock_gate u_mu_gate (
    .clk         (clk_core),
    .reset_n     (rst_core_n),
    .enable      (write_mu),
    .test_enable (scan_en),
    .gclk        (mu_clk)
  );

  always_ff @(posedge mu_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      mu_shadow <= MU_DEFAULT;
    end else begin
      mu_shadow <= cmd_wdata;
    end
  end

  for (genvar r = 0; r < 4; r++) begin : g_window
    ceq_clock_gate u_window_gate (
      .clk         (clk_core),
      .reset_n     (rst_core_n),
      .enable      (write_window[r]),
      .test_enable (scan_en),
      .gclk        (window_clk[r])
    );

    logic [7:0] value;

    always_ff @(posedge window_clk[r] or negedge rst_core_n) begin
      if (!rst_core_n) begin
        value <= '0;
      end else begin
        value <= cmd_wdata[7:0];
      end
    end

    assign window_shadow[r] = value;
  end

  ceq_clock_gate u_waddr_gate (
    .clk         (clk_core),
    .reset_n     (rst_core_n),
    .enable      (write_waddr),
    .test_enable (scan_en),
    .gclk        (waddr_clk)
  );

  always_ff @(posedge waddr_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      waddr <= '0;
    end else begin
      waddr <= cmd_wdata[7:0];
    end
  end

  // pilot reader arm and disarm
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pilot_arm <= 1'b0;
      pilot_disarm <= 1'b0;
    end else begin
      pilot_arm <= write_control & cmd_wdata[1];
      pilot_disarm <= write_control & ~cmd_wdata[1];
    end
  end

  // applied settings
  logic applied_clk;
  logic window_written;
  logic frame_seen;

  ceq_clock_gate u_applied_gate (
    .clk         (clk_core),
    .reset_n     (rst_core_n),
    .enable      (sym_latch),
    .test_enable (scan_en),
    .gclk        (applied_clk)
  );

  always_ff @(posedge applied_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      adapt_en <= 1'b0;
      out_scale <= OUT_SCALE_DEFAULT;
      ref_level <= REF_DEFAULT;
      mu <= MU_DEFAULT;
      window <= '0;
    end else begin
      adapt_en <= adapt_en_shadow;
      out_scale <= out_scale_shadow;
      ref_level <= ref_shadow;
      mu <= mu_shadow;
      window <= window_shadow;
    end
  end

  // the chip count reads all ones only until the first frame starts, and the copies made
  // every cycle before it apply at once without a reload
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      frame_seen <= 1'b0;
    end else if (chip_count != 24'hFFFFFF) begin
      frame_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      window_written <= 1'b0;
    end else if (|write_window) begin
      window_written <= 1'b1;
    end else if (sym_latch) begin
      window_written <= 1'b0;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      window_reload <= 1'b0;
    end else if (sym_latch) begin
      window_reload <= window_written & frame_seen;
    end
  end

  // status
  logic backlog;
  logic seq_err;
  logic out_drop;
  logic swap_late_seen;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      backlog <= 1'b0;
      seq_err <= 1'b0;
      out_drop <= 1'b0;
      swap_late_seen <= 1'b0;
    end else begin
      if (backlog_set) begin
        backlog <= 1'b1;
      end else if (write_status & cmd_wdata[0]) begin
        backlog <= 1'b0;
      end
      if (seq_err_set) begin
        seq_err <= 1'b1;
      end else if (write_status & cmd_wdata[2]) begin
        seq_err <= 1'b0;
      end
      if (drop_set) begin
        out_drop <= 1'b1;
      end else if (write_status & cmd_wdata[3]) begin
        out_drop <= 1'b0;
      end
      if (swap_late) begin
        swap_late_seen <= 1'b1;
      end else if (write_status & cmd_wdata[7]) begin
        swap_late_seen <= 1'b0;
      end
    end
  end

  // a drop in the cycle of a clearing write is counted after the clear
  logic        drop_count_load;
  logic        drop_count_clk;
  logic [15:0] drop_count;

  assign drop_count_load = write_drop_count | (drop_set & ~&drop_count);

  ceq_clock_gate u_drop_gate (
    .clk         (clk_core),
    .reset_n     (rst_core_n),
    .enable      (drop_count_load),
    .test_enable (scan_en),
    .gclk        (drop_count_clk)
  );

  always_ff @(posedge drop_count_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      drop_count <= '0;
    end else if (write_drop_count) begin
      drop_count <= {15'd0, drop_set};
    end else begin
      drop_count <= drop_count + 16'd1;
    end
  end

  logic [31:0] read_next;
  logic        read_load;

  // same-edge rules, checked in simulation only, as the counts' rules are
  int unsigned drop_clear_events;
  int unsigned drop_read_events;

  always_ff @(posedge clk_core) begin
    drop_clear_rule: assert (~rst_core_n | ~$past(rst_core_n) | ~$past(write_drop_count & drop_set) | (drop_count == 16'd1)) begin
      if (rst_core_n & $past(rst_core_n) & $past(write_drop_count & drop_set)) begin
        drop_clear_events++;
        $info("RULE drop_clear event %0d", drop_clear_events);
      end
    end else begin
      $error("DROP_COUNT: a clear meeting a dropped frame does not leave 1");
    end
    if (rst_core_n & execute & ~cmd_write & (cmd_addr == ADDR_DROP_COUNT) & drop_set) begin
      drop_read_rule: assert (read_load & (read_next == {16'd0, drop_count})) begin
        drop_read_events++;
        $info("RULE drop_read event %0d", drop_read_events);
      end else begin
        $error("DROP_COUNT: a read meeting a dropped frame does not return the count before it");
      end
    end
  end

  // saturation counts
  // no clock gate: the counts were added to a routed layout, where a gate would need
  // a branch of the clock tree of its own
  logic [3:0]       write_clip_count;
  logic [3:0][15:0] clip_count;
  logic [3:0]       clip_seen;

  for (genvar cs = 0; cs < 4; cs++) begin : g_clip_count
    logic       increment;
    logic [15:0] count;
    logic       seen;

    assign write_clip_count[cs] = execute & cmd_write & (cmd_addr == ADDR_CLIP_COUNT + 16'(cs));
    assign increment = clip_set & (clip_cs == 2'(cs));

    // a chip in the cycle of a clearing write is counted after the clear
    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        count <= '0;
      end else if (write_clip_count[cs]) begin
        count <= {15'd0, increment};
      end else if (increment & ~&count) begin
        count <= count + 16'd1;
      end
    end

    assign clip_count[cs] = count;

    // CLIP_SEEN, set also while the count holds at 0xFFFF
    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        seen <= 1'b0;
      end else if (increment) begin
        seen <= 1'b1;
      end else if (write_status & cmd_wdata[8 + cs]) begin
        seen <= 1'b0;
      end
    end

    assign clip_seen[cs] = seen;

    // same-edge rules, checked in simulation only
    // The clear is checked one edge later, with every operand evaluated in every cycle so that each
    // $past samples each edge. The read is checked at its own edge on the value that the read
    // register loads: the simulators differ on which side of the count's update a register on a
    // gated clock samples, while in the layout that is the read register's hold check.
    int unsigned clear_events;
    int unsigned read_events;
    int unsigned seen_clear_events;
    int unsigned seen_read_events;

    always_ff @(posedge clk_core) begin
      clip_clear_rule: assert (~rst_core_n | ~$past(rst_core_n) | ~$past(write_clip_count[cs] & increment) | (count == 16'd1)) begin
        if (rst_core_n & $past(rst_core_n) & $past(write_clip_count[cs] & increment)) begin
          clear_events++;
          $info("RULE clip_clear cs=%0d event %0d", cs, clear_events);
        end
      end else begin
        $error("CLIP_COUNT %0d: a clear meeting a counted chip does not leave 1", cs);
      end
      if (rst_core_n & execute & ~cmd_write & (cmd_addr == ADDR_CLIP_COUNT + 16'(cs)) & increment) begin
        clip_read_rule: assert (read_load & (read_next == {16'd0, count})) begin
          read_events++;
          $info("RULE clip_read cs=%0d event %0d", cs, read_events);
        end else begin
          $error("CLIP_COUNT %0d: a read meeting a counted chip does not return the count before it", cs);
        end
      end
      seen_clear_rule: assert (~rst_core_n | ~$past(rst_core_n) | ~$past(write_status & cmd_wdata[8 + cs] & increment) | seen) begin
        if (rst_core_n & $past(rst_core_n) & $past(write_status & cmd_wdata[8 + cs] & increment)) begin
          seen_clear_events++;
          $info("RULE seen_clear cs=%0d event %0d", cs, seen_clear_events);
        end
      end else begin
        $error("STATUS: a clear of CLIP_SEEN meeting a counted chip does not leave 1");
      end
      if (rst_core_n & execute & ~cmd_write & (cmd_addr == ADDR_STATUS) & increment) begin
        seen_read_rule: assert (read_load & (read_next[8 + cs] == seen)) begin
          seen_read_events++;
          $info("RULE seen_read cs=%0d event %0d", cs, seen_read_events);
        end else begin
          $error("STATUS: a read meeting a counted chip does not return CLIP_SEEN before it");
        end
      end
    end
  end

  // read data
  logic [31:0] read_value;
  logic        read_clk;
  logic [11:0] status;

  assign status = {clip_seen, swap_late_seen, pilot_on, pass_busy, init_busy, out_drop, seq_err, smp_ovf, backlog};

  always_comb begin
    read_value = '0;
    case (cmd_addr)
      ADDR_ID:          read_value = ID_VALUE;
      ADDR_CONTROL:     read_value = {20'd0, out_scale_shadow, 6'd0, pilot_en, adapt_en_shadow};
      ADDR_STATUS:      read_value = {20'd0, status};
      ADDR_DROP_COUNT:  read_value = {16'd0, drop_count};
      ADDR_CHIP_COUNT:  read_value = {8'd0, chip_count};
      ADDR_PILOT_START: read_value = {8'd0, start_word, start_symbol};
      ADDR_REF:         read_value = {16'd0, ref_shadow};
      ADDR_MU:          read_value = mu_shadow;
      ADDR_WINDOW:      read_value = {24'd0, window_shadow[0]};
      ADDR_WINDOW + 1:  read_value = {24'd0, window_shadow[1]};
      ADDR_WINDOW + 2:  read_value = {24'd0, window_shadow[2]};
      ADDR_WINDOW + 3:  read_value = {24'd0, window_shadow[3]};
      ADDR_LAST_SWAP:   read_value = {8'd0, last_swap};
      ADDR_WADDR:       read_value = {24'd0, waddr};
      ADDR_ERROR:       read_value = {{12{error[0][39]}}, error[0][39:20]};
      ADDR_ERROR + 1:   read_value = {{12{error[0][19]}}, error[0][19:0]};
      ADDR_ERROR + 2:   read_value = {{12{error[1][39]}}, error[1][39:20]};
      ADDR_ERROR + 3:   read_value = {{12{error[1][19]}}, error[1][19:0]};
      ADDR_ERROR + 4:   read_value = {{12{error[2][39]}}, error[2][39:20]};
      ADDR_ERROR + 5:   read_value = {{12{error[2][19]}}, error[2][19:0]};
      ADDR_ERROR + 6:   read_value = {{12{error[3][39]}}, error[3][39:20]};
      ADDR_ERROR + 7:   read_value = {{12{error[3][19]}}, error[3][19:0]};
      ADDR_CLIP_COUNT:     read_value = {16'd0, clip_count[0]};
      ADDR_CLIP_COUNT + 1: read_value = {16'd0, clip_count[1]};
      ADDR_CLIP_COUNT + 2: read_value = {16'd0, clip_count[2]};
      ADDR_CLIP_COUNT + 3: read_value = {16'd0, clip_count[3]};
      default:          read_value = '0;
    endcase
  end

  assign read_load = (execute & ~cmd_write & ~hit_wdata) | (weight_done & ~wacc_we);
  assign read_next = (state == WEIGHT) ? {4'd0, wacc_rdata} : read_value;

  // no reset and a gate that stays shut in reset, so a core reset cannot change the value
  // while clk_cfg samples it
  ceq_clock_gate u_read_gate (
    .clk         (clk_core),
    .reset_n     (1'b1),
    .enable      (read_load),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_hold <= read_next;
  end

endmodule
