module ceq_code_buf
  import ceq_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            rst_smp_n,
  input  logic            test_mode,
  input  logic            scan_en,
  input  logic            pc_strobe,
  input  logic [8:0]      pc_addr,
  input  logic [31:0]     pc_data,
  input  logic            pilot_arm,
  input  logic            pilot_disarm,
  input  logic [15:0]     start_symbol,
  input  logic [7:0]      start_word,
  input  logic            frame_run,
  input  logic [5:0]      frame_cycle,
  input  logic [15:0]     frame_symbol,
  input  logic [3:0]      chip_in_word,
  input  logic            sym_latch,
  output logic [1:0][1:0] pilot_chip,
  output logic            pilot_on,
  output logic            pilot_en,
  output logic            pilot_wait
);

  // code write port registers
  // No reset, so that a write sampled before rst_core_n falls is still made at the next
  // edge and a reset inside the macro's setup window cannot change its address or data.
  // The strobe is taken only while the core is out of reset.
  logic        write_valid;
  logic        write_carrier;
  logic [7:0]  write_address;
  logic [31:0] write_data;

  always_ff @(posedge clk) begin
    write_valid <= pc_strobe & rst_n;
    write_carrier <= pc_addr[8];
    write_address <= pc_addr[7:0];
    write_data <= pc_data;
  end

  // reads stop at the first edge in rst_core_n
  logic reader_hold;

  always_ff @(posedge clk) begin
    reader_hold <= ~rst_n;
  end

  // reader arm and run
  logic start_match;
  logic start;
  logic armed;
  logic arm_pending;
  logic running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_match <= 1'b0;
    end else begin
      start_match <= frame_symbol + 16'd1 == start_symbol;
    end
  end

  assign start = sym_latch & armed & ~running & start_match;

  // rst_smp_n stops the reader at a clk_core edge, through a synchronizer of its own, so
  // that no register loaded from the reader sees it change between edges
  logic smp_running;

  ceq_sync u_smp_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rst_smp_n),
    .q     (smp_running)
  );

  // An arming write can be acknowledged while rst_smp_n holds the reader. The arm waits
  // here until the reader takes it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_pending <= 1'b0;
    end else if (pilot_disarm) begin
      arm_pending <= 1'b0;
    end else if (pilot_arm) begin
      arm_pending <= 1'b1;
    end else if (armed) begin
      arm_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!smp_running | pilot_disarm) begin
      armed <= 1'b0;
    end else if (pilot_arm | arm_pending) begin
      armed <= 1'b1;
    end
  end

  // running and the word addresses choose the macro's address and access, so rst_core_n
  // clears them at an edge, and a held write is made with the address it was held with
  always_ff @(posedge clk) begin
    if (!rst_n | !smp_running | pilot_disarm) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end
  end

  assign pilot_en = armed | arm_pending;
  assign pilot_on = running;

  // word addresses
  logic [7:0] current_address;
  logic [7:0] next_address;
  logic       retarget;
  logic       shift;

  // an idle reader keeps the start words fetched, so a start needs no read in the last frame
  assign retarget = ~running & (current_address != start_word);

  // the word changes after cycle 1 of a frame whose chip ends a word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= 1'b0;
    end else begin
      shift <= running & frame_run & (frame_cycle == 6'd0) & (chip_in_word == 4'd15);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_address <= 8'd0;
      next_address <= 8'd1;
    end else if (retarget) begin
      current_address <= start_word;
      next_address <= start_word + 8'd1;
    end else if (shift) begin
      current_address <= next_address;
      next_address <= next_address + 8'd1;
    end
  end

  // prefetch per carrier
  logic [1:0]        word_missing;
  logic [1:0]        memory_enable;
  logic [1:0]        memory_write;
  logic [1:0]        memory_read;
  logic [1:0][7:0]   memory_address;
  logic [1:0][31:0]  memory_wdata;
  logic [1:0][31:0]  memory_data;
  logic [3:0]        chip_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_index <= 4'd0;
    end else begin
      chip_index <= chip_in_word + 4'd1;
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_carrier
    logic        port_hit;
    logic [1:0]  held_valid;
    logic [1:0]  held_match;
    logic [1:0][7:0]  held_address;
    logic [1:0][31:0] held_data;
    logic        enqueue;
    logic        urgent;
    logic        eager;
    logic        free;
    logic        hit_current;
    logic        hit_next;
    logic        fetch;
    logic [7:0]  fetch_address;
    logic        flight_valid;
    logic [7:0]  flight_address;
    logic        flight_stale;
    logic        return_valid;
    logic [7:0]  return_address;
    logic        pin_clk;
    logic [31:0] pin_word;
    logic        load_current;
    logic        load_next;
    logic        current_valid;
    logic        next_valid;
    logic [31:0] current_word;
    logic [31:0] next_word;
    logic [31:0] current_view;
    logic [31:0] next_view;
    logic        current_enable;
    logic        next_enable;
    logic        current_clk;
    logic        next_clk;

    assign port_hit = write_valid & (write_carrier == c[0]);
    assign hit_current = port_hit & (write_address == current_address);
    assign hit_next = port_hit & (write_address == next_address);

    // macro arbitration
    // A running reader that misses its current word takes the macro in any cycle, unless
    // two writes are held and the port writes as well. An idle reader's start word takes
    // it while no write is held, and every other read waits for a cycle with no port write
    // and no held write, so the words that can wait are read after a run of writes. A port
    // write that meets a read or a held write joins the two-entry queue, and held writes
    // are made in order in the cycles without a read. No read is issued while rst_core_n
    // is low, so the queue empties in reset.
    assign urgent = running & ~current_valid;
    assign eager = ~running & ~current_valid & ~held_valid[0];
    assign free = ~port_hit & ~held_valid[0];
    assign fetch_address = current_valid ? next_address : current_address;

    for (genvar e = 0; e < 2; e++) begin : g_match
      assign held_match[e] = held_valid[e] & (held_address[e] == fetch_address);
    end

    assign fetch = ((urgent & ~(port_hit & held_valid[1])) | eager | ((~current_valid | ~next_valid) & free))
                 & ~|held_match & ~flight_valid & ~return_valid & ~reader_hold;
    assign enqueue = port_hit & (fetch | held_valid[0]);

    assign memory_enable[c] = fetch | held_valid[0] | port_hit;
    assign memory_write[c] = ~fetch & (held_valid[0] | port_hit);
    assign memory_read[c] = fetch;
    assign memory_address[c] = fetch ? fetch_address : (held_valid[0] ? held_address[0] : write_address);
    assign memory_wdata[c] = held_valid[0] ? held_data[0] : write_data;

    // write queue, head first
    // No reset, so that held writes are made through rst_core_n.
    always_ff @(posedge clk) begin
      if (!fetch) begin
        held_valid[0] <= held_valid[1] | enqueue;
        held_valid[1] <= held_valid[1] & enqueue;
        if (held_valid[1]) begin
          held_address[0] <= held_address[1];
          held_data[0] <= held_data[1];
        end else if (enqueue) begin
          held_address[0] <= write_address;
          held_data[0] <= write_data;
        end
        if (held_valid[1] & enqueue) begin
          held_address[1] <= write_address;
          held_data[1] <= write_data;
        end
      end else begin
        held_valid[0] <= held_valid[0] | enqueue;
        held_valid[1] <= held_valid[1] | (held_valid[0] & enqueue);
        if (!held_valid[0] & enqueue) begin
          held_address[0] <= write_address;
          held_data[0] <= write_data;
        end
        if (held_valid[0] & !held_valid[1] & enqueue) begin
          held_address[1] <= write_address;
          held_data[1] <= write_data;
        end
      end
    end

    // A write to the word under read makes the macro return old data, so the read is dropped
    // and retried. The valid flags and the read in flight are cleared at an edge, not
    // asynchronously, because they select between a read and a write of the macro.
    assign flight_stale = (port_hit & (write_address == flight_address))
                        | (held_valid[0] & (held_address[0] == flight_address))
                        | (held_valid[1] & (held_address[1] == flight_address));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        flight_valid <= 1'b0;
        return_valid <= 1'b0;
      end else begin
        flight_valid <= fetch;
        return_valid <= flight_valid & ~flight_stale;
      end
      if (fetch) begin
        flight_address <= fetch_address;
      end
      return_address <= flight_address;
    end

    ceq_clock_gate u_pin_gate (
      .clk         (clk),
      .reset_n     (rst_n),
      .enable      (flight_valid),
      .test_enable (scan_en),
      .gclk        (pin_clk)
    );

    always_ff @(posedge pin_clk or negedge rst_n) begin
      if (!rst_n) begin
        pin_word <= 32'd0;
      end else begin
        pin_word <= memory_data[c];
      end
    end

    // a write in the cycle of the load takes priority, so it also covers the returned word
    assign load_current = return_valid & (return_address == current_address) & ~current_valid;
    assign load_next = return_valid & (return_address == next_address) & ~next_valid;

    always_comb begin
      if (hit_current) begin
        current_view = write_data;
      end else if (load_current) begin
        current_view = pin_word;
      end else begin
        current_view = current_word;
      end
      if (hit_next) begin
        next_view = write_data;
      end else if (load_next) begin
        next_view = pin_word;
      end else begin
        next_view = next_word;
      end
    end

    assign word_missing[c] = ~current_valid & ~load_current & ~hit_current;

    // a port write replaces the whole word, so it also makes the word valid
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        current_valid <= 1'b0;
        next_valid <= 1'b0;
      end else if (retarget) begin
        current_valid <= 1'b0;
        next_valid <= 1'b0;
      end else if (shift) begin
        current_valid <= next_valid | load_next | hit_next;
        next_valid <= 1'b0;
      end else begin
        current_valid <= current_valid | load_current | hit_current;
        next_valid <= next_valid | load_next | hit_next;
      end
    end

    assign current_enable = shift | hit_current | load_current;
    assign next_enable = hit_next | load_next;

    ceq_clock_gate u_current_gate (
      .clk         (clk),
      .reset_n     (rst_n),
      .enable      (current_enable),
      .test_enable (scan_en),
      .gclk        (current_clk)
    );

    ceq_clock_gate u_next_gate (
      .clk         (clk),
      .reset_n     (rst_n),
      .enable      (next_enable),
      .test_enable (scan_en),
      .gclk        (next_clk)
    );

    always_ff @(posedge current_clk or negedge rst_n) begin
      if (!rst_n) begin
        current_word <= 32'd0;
      end else if (shift) begin
        current_word <= next_view;
      end else begin
        current_word <= current_view;
      end
    end

    always_ff @(posedge next_clk or negedge rst_n) begin
      if (!rst_n) begin
        next_word <= 32'd0;
      end else begin
        next_word <= next_view;
      end
    end

    // pilot chip of the next frame
    assign pilot_chip[c] = running ? current_view[2*chip_index +: 2] : 2'b00;
  end

  // No frame starts while the reader lacks the word of its next pilot chip, so a frame never
  // takes the chips of a word from before.
  assign pilot_wait = (start | running) & (retarget | |word_missing);

  // code memories
  ceq_sram_256x32 u_code_c0 (
    .clk       (clk),
    .test_mode (test_mode),
    .men       (memory_enable[0]),
    .wen       (memory_write[0]),
    .ren       (memory_read[0]),
    .addr      (memory_address[0]),
    .din       (memory_wdata[0]),
    .bmask     (32'hffff_ffff),
    .dout      (memory_data[0])
  );

  ceq_sram_256x32 u_code_c1 (
    .clk       (clk),
    .test_mode (test_mode),
    .men       (memory_enable[1]),
    .wen       (memory_write[1]),
    .ren       (memory_read[1]),
    .addr      (memory_address[1]),
    .din       (memory_wdata[1]),
    .bmask     (32'hffff_ffff),
    .dout      (memory_data[1])
  );

endmodule
