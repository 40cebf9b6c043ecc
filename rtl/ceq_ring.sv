module ceq_ring
  import ceq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [2*SAMPLE_W-1:0] sample,
  input  logic                  load_even,
  input  logic                  load_odd,
  input  logic                  write_now,
  input  logic [7:0]            write_address,
  input  logic                  read_load,
  input  logic [9:0]            read_base,
  input  logic                  read_drive,
  input  logic                  history,
  input  logic [7:0]            window,
  output logic [4*SAMPLE_W-1:0] line_word
);

  localparam int HALF_W = 2 * SAMPLE_W;
  localparam int WORD_W = 4 * SAMPLE_W;

  // even half-chip
  logic              even_clk;
  logic [HALF_W-1:0] even_sample;

  ceq_clock_gate u_even_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (load_even),
    .test_enable (scan_en),
    .gclk        (even_clk)
  );

  always_ff @(posedge even_clk or negedge rst_n) begin
    if (!rst_n) begin
      even_sample <= '0;
    end else begin
      even_sample <= sample;
    end
  end

  // write buffer
  logic              buffer_clk;
  logic [WORD_W-1:0] write_word;

  ceq_clock_gate u_buffer_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (load_odd),
    .test_enable (scan_en),
    .gclk        (buffer_clk)
  );

  always_ff @(posedge buffer_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_word <= '0;
    end else begin
      write_word <= {sample, even_sample};
    end
  end

  // read address and zero flag
  logic       read_negative;
  logic [7:0] read_address;
  logic       read_zero;
  logic       read_fetch;

  assign read_negative = signed'(read_base) < signed'({2'b00, window});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address <= 8'd0;
      read_zero <= 1'b0;
    end else if (read_load) begin
      read_address <= read_base[7:0] - window;
      read_zero <= ~history & read_negative;
    end
  end

  assign read_fetch = read_drive & ~read_zero;

  // ring memory
  logic              memory_enable;
  logic [7:0]        memory_address;
  logic [WORD_W-1:0] memory_data;

  assign memory_enable = read_fetch | write_now;
  assign memory_address = read_drive ? read_address : write_address;

  ceq_sram_256x48 u_sram (
    .clk       (clk),
    .test_mode (test_mode),
    .men       (memory_enable),
    .wen       (write_now),
    .ren       (read_fetch),
    .addr      (memory_address),
    .din       (write_word),
    .bmask     ({WORD_W{1'b1}}),
    .dout      (memory_data)
  );

  // read data at the macro pin
  logic              flight_valid;
  logic              flight_zero;
  logic              output_zero;
  logic              pin_enable;
  logic              pin_clk;
  logic [WORD_W-1:0] pin_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= 1'b0;
      flight_zero <= 1'b0;
      output_zero <= 1'b0;
    end else begin
      flight_valid <= read_drive;
      flight_zero <= read_zero;
      if (flight_valid) begin
        output_zero <= flight_zero;
      end
    end
  end

  assign pin_enable = flight_valid & ~flight_zero;

  ceq_clock_gate u_pin_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (pin_enable),
    .test_enable (scan_en),
    .gclk        (pin_clk)
  );

  always_ff @(posedge pin_clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_word <= '0;
    end else begin
      pin_word <= memory_data;
    end
  end

  assign line_word = pin_word & {WORD_W{~output_zero}};

endmodule
