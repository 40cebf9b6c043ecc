module ceq_frame_ctrl
  import ceq_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              chip_done,
  input  logic              write_now,
  input  logic              init_busy,
  input  logic              swap_ready,
  input  logic [3:0]        out_scale,
  input  logic [1:0][1:0]   pilot_chip,
  input  logic              pilot_on,
  input  logic              pilot_wait,
  input  logic              window_reload,
  input  logic              adapt_en,
  output logic              frame_run,
  output logic [5:0]        frame_cycle,
  output logic [23:0]       frame_chip,
  output logic              array_rd_en,
  output logic [5:0]        array_rd_addr,
  output logic              line_shift,
  output logic [1:0]        reload_frame,
  output logic              corr_dump,
  output logic [INFO_W-1:0] frame_info,
  output logic              sym_end,
  output logic              sym_update,
  output logic [1:0]        sym_pilot_index,
  output logic              sym_latch,
  output logic              swap_done,
  output logic [23:0]       last_swap,
  output logic              active_set,
  output logic              backlog_set,
  output logic              rings_full,
  output logic              swap_late,
  output logic [23:0]       chip_count
);

  localparam logic [5:0] IDLE_CYCLE = 6'(FRAME_CYCLES);
  localparam logic [5:0] LAUNCH_CYCLE = 6'(FRAME_CYCLES - 3);
  localparam logic [5:0] SHIFT_CYCLE = 6'(ACTIVE_CYCLES);
  localparam logic [5:0] LAST_SHIFT_CYCLE = 6'(ACTIVE_CYCLES + 6);
  localparam logic [7:0] SYMBOL_LAST = 8'd255;
  localparam logic [7:0] SWAP_BEFORE = 8'(SWAP_CHIP - 1);

  // The first reload frame of chip n reads back to chip n - W - 13 in its cycle 30, well after its
  // launch, and chip m overwrites chip m - 256. Beyond a launched frame at most 255 - 224 - 13 chips
  // may therefore wait at the largest window.
  localparam int RING_CHIPS = 256;
  localparam int WINDOW_MAX = 224;
  localparam int RELOAD_BACK = 13;
  localparam int WAIT_LIMIT = RING_CHIPS - 1 - WINDOW_MAX - RELOAD_BACK;

  // frame cycle counter
  logic       launch;
  logic       pre_start;
  logic [5:0] cycle_next;
  logic [4:0] waiting;
  logic [4:0] available;
  logic       launch_next;
  logic [4:0] waiting_next;
  logic [5:0] written_next;
  logic       started;

  always_comb begin
    if (pre_start) begin
      cycle_next = 6'd0;
    end else if (frame_cycle == IDLE_CYCLE) begin
      cycle_next = IDLE_CYCLE;
    end else begin
      cycle_next = frame_cycle + 6'd1;
    end
  end

  // a launch cycle drives the weight read for cycle 0, so it comes two cycles before the frame
  assign available = waiting + {4'd0, chip_done};
  assign launch_next = ~launch & ~pre_start & ~init_busy & ~pilot_wait & (available != 5'd0)
                     & (cycle_next >= LAUNCH_CYCLE);
  assign waiting_next = available - {4'd0, launch_next};

  // the chip in the write port counts at once, so that the next chip's first odd entry is held
  // before the limit is passed; a launch in this cycle is left out to keep the path short
  assign written_next = {1'b0, available} + {5'd0, write_now};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_cycle <= IDLE_CYCLE;
      frame_run <= 1'b0;
      launch <= 1'b0;
      pre_start <= 1'b0;
      waiting <= 5'd0;
      started <= 1'b0;
      backlog_set <= 1'b0;
      rings_full <= 1'b0;
    end else begin
      frame_cycle <= cycle_next;
      frame_run <= cycle_next < IDLE_CYCLE;
      launch <= launch_next;
      pre_start <= launch;
      waiting <= waiting_next;
      if (launch_next) begin
        started <= 1'b1;
      end
      backlog_set <= chip_done & (waiting_next >= 5'd2);
      rings_full <= written_next >= 6'(WAIT_LIMIT);
    end
  end

  // backlog bound
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (waiting <= 5'(WAIT_LIMIT));
    end
  end

  // array read schedule
  logic [4:0] read_slot;
  logic       read_set;
  logic       chip_swap;
  logic       swap_now;
  logic       late_now;
  logic       pass_expected;
  logic       swap_overdue;
  logic       swap_frame;

  assign chip_swap = frame_chip[7:0] == SWAP_BEFORE;
  assign swap_now = launch_next & pass_expected & swap_ready & (chip_swap | swap_overdue);
  assign late_now = launch_next & pass_expected & ~swap_ready & chip_swap & ~swap_overdue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      array_rd_en <= 1'b0;
      read_slot <= 5'd0;
      read_set <= 1'b0;
      swap_done <= 1'b0;
      swap_late <= 1'b0;
      swap_overdue <= 1'b0;
      swap_frame <= 1'b0;
    end else begin
      if (launch_next) begin
        array_rd_en <= 1'b1;
        read_slot <= 5'd0;
      end else if (array_rd_en) begin
        array_rd_en <= read_slot != 5'(ACTIVE_CYCLES - 1);
        read_slot <= read_slot + 5'd1;
      end
      if (swap_now) begin
        read_set <= ~read_set;
      end
      swap_done <= swap_now;
      swap_late <= late_now;
      if (swap_now) begin
        swap_overdue <= 1'b0;
      end else if (late_now) begin
        swap_overdue <= 1'b1;
      end
      if (swap_now) begin
        swap_frame <= 1'b1;
      end else if (pre_start) begin
        swap_frame <= 1'b0;
      end
    end
  end

  assign array_rd_addr = {read_set, read_slot};
  assign active_set = read_set;

  // frame start registers
  logic              frame_clk;
  logic [23:0]       chip_next;
  logic              symbol_last;
  logic [1:0][1:0]   info_pilot;
  logic              info_pilot_sym;
  logic              info_reload;
  logic [3:0]        info_scale;

  // the next chip number is built in two steps, which a frame of at least 39 cycles leaves time for
  logic [11:0] chip_next_low;
  logic        chip_low_carry;
  logic [11:0] chip_next_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_next_low <= 12'd0;
      chip_low_carry <= 1'b1;
      chip_next_high <= 12'd0;
    end else begin
      chip_next_low <= frame_chip[11:0] + 12'd1;
      chip_low_carry <= &frame_chip[11:0];
      chip_next_high <= frame_chip[23:12] + {11'd0, chip_low_carry};
    end
  end

  assign chip_next = {chip_next_high, chip_next_low};
  assign symbol_last = frame_chip[7:0] == SYMBOL_LAST;

  ceq_clock_gate u_frame_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (pre_start),
    .test_enable (scan_en),
    .gclk        (frame_clk)
  );

  // the chip counter stays on the free clock because its reset value is not zero
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_chip <= '1;
    end else if (pre_start) begin
      frame_chip <= chip_next;
    end
  end

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      info_pilot <= '0;
      info_pilot_sym <= 1'b0;
      info_reload <= 1'b0;
      info_scale <= 4'd0;
      reload_frame <= 2'd0;
    end else begin
      info_pilot <= pilot_chip;
      info_pilot_sym <= pilot_on;
      info_scale <= out_scale;
      if (symbol_last & window_reload) begin
        reload_frame <= 2'd1;
        info_reload <= 1'b1;
      end else if ((reload_frame == 2'd1) | (reload_frame == 2'd2)) begin
        reload_frame <= reload_frame + 2'd1;
        info_reload <= 1'b1;
      end else begin
        reload_frame <= 2'd0;
        info_reload <= 1'b0;
      end
    end
  end

  assign frame_info = {info_pilot[1], info_pilot[0], info_pilot_sym, info_reload, info_scale, frame_chip};
  assign chip_count = frame_chip;

  // last swap chip
  logic swap_clk;

  ceq_clock_gate u_swap_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (pre_start & swap_frame),
    .test_enable (scan_en),
    .gclk        (swap_clk)
  );

  always_ff @(posedge swap_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_swap <= 24'd0;
    end else begin
      last_swap <= chip_next;
    end
  end

  // symbol state
  logic reload_symbol;
  logic pilot_whole;
  logic symbol_start;

  assign symbol_start = pre_start & symbol_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reload_symbol <= 1'b0;
      pilot_whole <= 1'b0;
      sym_pilot_index <= 2'd0;
      pass_expected <= 1'b0;
    end else begin
      if (symbol_start) begin
        reload_symbol <= window_reload;
        pilot_whole <= pilot_on;
        if (pilot_whole & pilot_on) begin
          sym_pilot_index <= sym_pilot_index + 2'd1;
        end else begin
          sym_pilot_index <= 2'd0;
        end
      end else begin
        pilot_whole <= pilot_whole & pilot_on;
      end
      if (sym_update) begin
        pass_expected <= 1'b1;
      end else if (swap_now) begin
        pass_expected <= 1'b0;
      end
    end
  end

  // per-cycle strobes
  logic reload_long;

  assign reload_long = (reload_frame == 2'd1) | (reload_frame == 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_shift <= 1'b0;
      corr_dump <= 1'b0;
      sym_end <= 1'b0;
      sym_update <= 1'b0;
      sym_latch <= 1'b1;
    end else begin
      line_shift <= (cycle_next == SHIFT_CYCLE)
                  | (reload_long & (cycle_next > SHIFT_CYCLE) & (cycle_next <= LAST_SHIFT_CYCLE))
                  | ((reload_frame == 2'd3) & (cycle_next == SHIFT_CYCLE + 6'd1));
      corr_dump <= (cycle_next == SHIFT_CYCLE + 6'd1) & symbol_last;
      sym_end <= (cycle_next == 6'd1) & symbol_last;
      sym_update <= (cycle_next == 6'd1) & symbol_last & adapt_en & pilot_whole & pilot_on & ~reload_symbol;
      sym_latch <= ((cycle_next == SHIFT_CYCLE + 6'd1) & symbol_last) | ~(started | launch_next);
    end
  end

endmodule
