module ceq_smp_fifo
  import ceq_pkg::*;
(
  input  logic                    clk_smp,
  input  logic                    rst_smp_flush_n,
  input  logic                    smp_valid,
  input  logic                    smp_carrier,
  input  logic [2*SAMPLE_W-1:0]   smp_ant0,
  input  logic [2*SAMPLE_W-1:0]   smp_ant1,

  input  logic                    clk_core,
  input  logic                    rst_core_n,
  input  logic                    smp_released,
  input  logic                    scan_en,
  input  logic                    init_busy,
  input  logic                    ring_ready,
  output logic                    entry_valid,
  output logic [1:0]              entry_pos,
  output logic [4*SAMPLE_W-1:0]   entry_data,
  output logic                    seq_err_set,
  output logic                    smp_ovf
);

  localparam int DEPTH = 16;
  localparam int INDEX_W = 4;
  localparam int POINTER_W = INDEX_W + 1;
  localparam int DATA_W = 4 * SAMPLE_W;
  localparam int WORD_W = DATA_W + 1;

  // sample port registers
  logic                  port_valid;
  logic                  port_carrier;
  logic [DATA_W-1:0]     port_data;

  always_ff @(posedge clk_smp or negedge rst_smp_flush_n) begin
    if (!rst_smp_flush_n) begin
      port_valid <= 1'b0;
      port_carrier <= 1'b0;
      port_data <= '0;
    end else begin
      port_valid <= smp_valid;
      port_carrier <= smp_carrier;
      port_data <= {smp_ant1, smp_ant0};
    end
  end

  // write pointer and full
  logic [POINTER_W-1:0]  write_binary;
  logic [POINTER_W-1:0]  write_binary_next;
  logic [POINTER_W-1:0]  write_gray;
  logic [POINTER_W-1:0]  read_gray;
  logic [POINTER_W-1:0]  read_gray_smp;
  logic                  full;
  logic                  started;
  logic                  write_take;
  logic                  write_accept;
  logic                  overflow;

  ceq_sync #(
    .WIDTH (POINTER_W)
  ) u_sync_read_pointer (
    .clk   (clk_smp),
    .rst_n (rst_smp_flush_n),
    .d     (read_gray),
    .q     (read_gray_smp)
  );

  assign full = write_gray == {~read_gray_smp[POINTER_W-1:POINTER_W-2], read_gray_smp[POINTER_W-3:0]};
  assign write_take = port_valid & (started | ~port_carrier);
  assign write_accept = write_take & ~full;
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge clk_smp or negedge rst_smp_flush_n) begin
    if (!rst_smp_flush_n) begin
      write_binary <= '0;
      write_gray <= '0;
      started <= 1'b0;
      overflow <= 1'b0;
    end else begin
      if (write_accept) begin
        write_binary <= write_binary_next;
        write_gray <= write_binary_next ^ (write_binary_next >> 1);
        started <= 1'b1;
      end
      if (write_take & full) begin
        overflow <= 1'b1;
      end
    end
  end

  // entry storage
  // The entries have no reset and their gates stay shut in reset, so that the read side, which
  // stops only at a clk_core edge, still finds the entries accepted before rst_smp_n fell.
  logic [DEPTH-1:0][WORD_W-1:0] entry_word;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic              entry_enable;
    logic              entry_clk;
    logic [WORD_W-1:0] stored;

    assign entry_enable = write_accept & (write_binary[INDEX_W-1:0] == INDEX_W'(i));

    ceq_clock_gate u_gate (
      .clk         (clk_smp),
      .reset_n     (1'b1),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {port_carrier, port_data};
    end

    assign entry_word[i] = stored;
  end

  // read pointer and empty
  logic [POINTER_W-1:0]  read_binary;
  logic [POINTER_W-1:0]  read_binary_next;
  logic [POINTER_W-1:0]  write_gray_sync;
  logic [POINTER_W-1:0]  write_gray_core;
  logic [WORD_W-1:0]     head;
  logic                  empty;
  logic [1:0]            position;
  logic                  head_match;
  logic                  pop;
  logic                  deliver;
  logic                  drop;

  ceq_sync #(
    .WIDTH (POINTER_W)
  ) u_sync_write_pointer (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  // rst_smp_n clears the write pointer at once, a jump of several bits. The third stage makes that
  // jump reach the read side no sooner than the two-stage smp_released, which stops it first.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_gray_core <= '0;
    end else begin
      write_gray_core <= write_gray_sync;
    end
  end

  assign empty = read_gray == write_gray_core;
  assign head = entry_word[read_binary[INDEX_W-1:0]];
  assign head_match = head[WORD_W-1] == position[0];

  // the third entry of a chip loads the carrier-0 write buffers, so it waits for the ring write
  assign pop = smp_released & ~empty & ~init_busy & (~head_match | (position != 2'd2) | ring_ready);
  assign deliver = pop & head_match;
  assign drop = pop & ~head_match;
  assign read_binary_next = read_binary + 1'b1;

  // rst_smp_n empties the read side at a clk_core edge, so that every register loaded from an entry
  // sees a whole delivery or none
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_binary <= '0;
      read_gray <= '0;
      position <= 2'd0;
      entry_valid <= 1'b0;
      entry_pos <= 2'd0;
      seq_err_set <= 1'b0;
    end else begin
      if (!smp_released) begin
        read_binary <= '0;
        read_gray <= '0;
        position <= 2'd0;
      end else if (pop) begin
        read_binary <= read_binary_next;
        read_gray <= read_binary_next ^ (read_binary_next >> 1);
      end
      if (deliver) begin
        position <= position + 2'd1;
      end
      entry_valid <= deliver;
      entry_pos <= position;
      seq_err_set <= drop;
    end
  end

  // entry output register
  logic entry_clk;

  ceq_clock_gate u_entry_gate (
    .clk         (clk_core),
    .reset_n     (rst_core_n),
    .enable      (deliver),
    .test_enable (scan_en),
    .gclk        (entry_clk)
  );

  always_ff @(posedge entry_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      entry_data <= '0;
    end else begin
      entry_data <= head[DATA_W-1:0];
    end
  end

  // overflow status
  ceq_sync #(
    .WIDTH (1)
  ) u_sync_overflow (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (overflow),
    .q     (smp_ovf)
  );

endmodule
