module ceq_ring_ctrl
  import ceq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        entry_valid,
  input  logic [1:0]  entry_pos,
  input  logic        frame_run,
  input  logic [5:0]  frame_cycle,
  input  logic [8:0]  frame_chip,
  input  logic [1:0]  reload_frame,
  input  logic        rings_full,
  output logic [1:0]  load_even,
  output logic [1:0]  load_odd,
  output logic        ring_ready,
  output logic        write_now,
  output logic [7:0]  write_address,
  output logic        read_load,
  output logic [9:0]  read_base,
  output logic        read_drive,
  output logic        history,
  output logic        chip_done
);

  localparam int FIRST_SLOT_CYCLE = ACTIVE_CYCLES - 4;

  // half-chip staging strobes
  assign load_even[0] = entry_valid & (entry_pos == 2'd0);
  assign load_even[1] = entry_valid & (entry_pos == 2'd1);
  assign load_odd[0] = entry_valid & (entry_pos == 2'd2);
  assign load_odd[1] = entry_valid & (entry_pos == 2'd3);

  // chip commit and write buffer
  logic pending;

  // the third entry of a chip waits while the buffer holds a chip or the rings can take no more
  assign ring_ready = ~pending & ~rings_full;
  assign write_now = pending & ~read_drive;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      write_address <= 8'd0;
      chip_done <= 1'b0;
    end else begin
      if (load_odd[1]) begin
        pending <= 1'b1;
      end else if (write_now) begin
        pending <= 1'b0;
      end
      if (write_now) begin
        write_address <= write_address + 8'd1;
      end
      chip_done <= write_now;
    end
  end

  // read slots
  logic [5:0] slot;
  logic       slot_active;
  logic [3:0] back;

  assign slot = frame_cycle - 6'(FIRST_SLOT_CYCLE);

  always_comb begin
    case (reload_frame)
      2'd1: begin
        slot_active = slot < 6'd7;
        back = 4'd13;
      end
      2'd2: begin
        slot_active = slot < 6'd7;
        back = 4'd7;
      end
      2'd3: begin
        slot_active = slot < 6'd2;
        back = 4'd1;
      end
      default: begin
        slot_active = slot == 6'd0;
        back = 4'd0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_load <= 1'b0;
      read_base <= 10'd0;
      read_drive <= 1'b0;
      history <= 1'b0;
    end else begin
      read_load <= frame_run & slot_active;
      if (frame_run & slot_active) begin
        read_base <= {2'b00, frame_chip[7:0]} + {7'd0, slot[2:0]} - {6'd0, back};
      end
      read_drive <= read_load;
      if (frame_run & frame_chip[8]) begin
        history <= 1'b1;
      end
    end
  end

endmodule
