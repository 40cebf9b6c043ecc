module port_with_bank #(
  parameter int BANK = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         active_set,
  input  logic         pass_start,
  input  logic         alloc,
  input  logic         fill_valid,
  input  logic         fill_high,
  input  logic [29:0]  fill_data,
  input  logic         access_start,
  input  logic         access_write,
  input  logic [4:0]   access_word,
  input  logic         access_high,
  input  logic [27:0]  access_data,
  input  logic         array_rd_en,
  input  logic [5:0]   array_rd_addr,
  output logic         space,
  output logic         passing,
  output logic         initializing,
  output logic         access_write_done,
  output logic         access_read_done,
  output logic [63:0]  array_weight,
  output logic         rvalid
);

  // one NLMS port and its weight bank, wired as in the top level
  logic        req;
  logic        we;
  logic [5:0]  addr;
  logic [63:0] wdata;
  logic [63:0] bmask;
  logic        grant;
  logic [63:0] rdata;
  logic [1:0]  array_read;

  ceq_nlms_port #(
    .BANK (BANK)
  ) u_port (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .active_set        (active_set),
    .pass_start        (pass_start),
    .alloc             (alloc),
    .space             (space),
    .fill_valid        (fill_valid),
    .fill_high         (fill_high),
    .fill_data         (fill_data),
    .passing           (passing),
    .initializing      (initializing),
    .access_start      (access_start),
    .access_write      (access_write),
    .access_word       (access_word),
    .access_high       (access_high),
    .access_data       (access_data),
    .access_write_done (access_write_done),
    .access_read_done  (access_read_done),
    .req               (req),
    .we                (we),
    .addr              (addr),
    .wdata             (wdata),
    .bmask             (bmask),
    .grant             (grant),
    .rdata             (rdata),
    .rvalid            (rvalid)
  );

  ceq_weight_bank u_bank (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .array_rd_en   (array_rd_en),
    .array_rd_addr (array_rd_addr),
    .nlms_req      (req),
    .nlms_we       (we),
    .nlms_addr     (addr),
    .nlms_wdata    (wdata),
    .nlms_bmask    (bmask),
    .nlms_grant    (grant),
    .rdata         (rdata),
    .nlms_rvalid   (rvalid)
  );

  // the filter array takes the bank's data only two cycles after its own read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      array_read <= '0;
    end else begin
      array_read <= {array_read[0], array_rd_en};
    end
  end

  assign array_weight = array_read[1] ? rdata : '0;

endmodule
