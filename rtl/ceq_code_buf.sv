module ceq_code_buf
  import ceq_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            rst_flush_n,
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
  output logic            pilot_en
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

  // An arming write can be acknowledged while the flush reset holds the reader. The arm
  // waits here, outside that reset, until the reader takes it.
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

  always_ff @(posedge clk or negedge rst_flush_n) begin
    if (!rst_flush_n) begin
      armed <= 1'b0;
      running <= 1'b0;
    end else begin
      if (pilot_disarm) begin
        armed <= 1'b0;
        running <= 1'b0;
      end else begin
        if (pilot_arm | arm_pending) begin
          armed <= 1'b1;
        end
        if (start) begin
          running <= 1'b1;
        end
      end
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

  always_ff @(posedge clk or negedge rst_n) begin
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
  logic [1:0]        memory_enable;
  logic [1:0]        memory_write;
  logic [1:0]        memory_read;
  logic [1:0][7:0]   memory_address;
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
    logic        hit_current;
    logic        hit_next;
    logic        fetch;
    logic [7:0]  fetch_address;
    logic        flight_valid;
    logic [7:0]  flight_address;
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

    // writes always win the macro
    assign fetch = ~(current_valid & next_valid) & ~port_hit & ~flight_valid & ~return_valid;
    assign fetch_address = current_valid ? next_address : current_address;

    assign memory_enable[c] = port_hit | fetch;
    assign memory_write[c] = port_hit;
    assign memory_read[c] = fetch;
    assign memory_address[c] = port_hit ? write_address : fetch_address;

    // a write to the word under read makes the macro return old data, so the read is dropped and retried
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        flight_valid <= 1'b0;
        flight_address <= 8'd0;
        return_valid <= 1'b0;
        return_address <= 8'd0;
      end else begin
        flight_valid <= fetch;
        if (fetch) begin
          flight_address <= fetch_address;
        end
        return_valid <= flight_valid & ~(port_hit & (write_address == flight_address));
        return_address <= flight_address;
      end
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

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        current_valid <= 1'b0;
        next_valid <= 1'b0;
      end else if (retarget) begin
        current_valid <= 1'b0;
        next_valid <= 1'b0;
      end else if (shift) begin
        current_valid <= next_valid | load_next;
        next_valid <= 1'b0;
      end else begin
        current_valid <= current_valid | load_current;
        next_valid <= next_valid | load_next;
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

  // code memories
  ceq_sram_256x32 u_code_c0 (
    .clk       (clk),
    .test_mode (test_mode),
    .men       (memory_enable[0]),
    .wen       (memory_write[0]),
    .ren       (memory_read[0]),
    .addr      (memory_address[0]),
    .din       (write_data),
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
    .din       (write_data),
    .bmask     (32'hffff_ffff),
    .dout      (memory_data[1])
  );

endmodule
