module ceq_nlms_recip (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [47:0]  energy,
  output logic         busy,
  output logic         done,
  output logic         zero,
  output logic [5:0]   lead,
  output logic [16:0]  recip
);

  typedef enum logic [1:0] {
    IDLE,
    NORMALIZE,
    DIVIDE
  } state_t;

  state_t       state;
  logic [47:0]  work;
  logic [5:0]   shift_count;
  logic [4:0]   step;
  logic [16:0]  remainder;
  logic [15:0]  difference;
  logic         fits;
  logic         work_clk;

  assign busy = state != IDLE;
  assign difference = remainder[15:0] - work[47:32];
  assign fits = remainder >= {1'b0, work[47:32]};

  // leading-one normalization, eight places or one place a cycle
  ceq_clock_gate u_work_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (start | (state == NORMALIZE)),
    .test_enable (scan_en),
    .gclk        (work_clk)
  );

  always_ff @(posedge work_clk or negedge rst_n) begin
    if (!rst_n) begin
      work <= '0;
      shift_count <= '0;
    end else if (start) begin
      work <= energy;
      shift_count <= '0;
    end else if (!work[47]) begin
      if (work[47:40] == 8'd0) begin
        work <= {work[39:0], 8'd0};
        shift_count <= shift_count + 6'd8;
      end else begin
        work <= {work[46:0], 1'b0};
        shift_count <= shift_count + 6'd1;
      end
    end
  end

  // restoring division of 2^31 by the 16-bit mantissa
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
      remainder <= '0;
      recip <= '0;
      lead <= '0;
      zero <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            zero <= energy == 48'd0;
            state <= (energy == 48'd0) ? DIVIDE : NORMALIZE;
            step <= (energy == 48'd0) ? 5'd16 : 5'd0;
          end
        end
        NORMALIZE: begin
          if (work[47]) begin
            lead <= 6'd47 - shift_count;
            remainder <= 17'h08000;
            recip <= '0;
            state <= DIVIDE;
          end
        end
        default: begin
          if (!zero) begin
            remainder <= fits ? {difference, 1'b0} : {remainder[15:0], 1'b0};
            recip <= {recip[15:0], fits};
          end
          step <= step + 5'd1;
          if (step == 5'd16) begin
            done <= 1'b1;
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
