module ceq_nlms_port #(
  parameter int BANK = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         active_set,
  input  logic         pass_start,
  input  logic         alloc,
  output logic         space,
  input  logic         fill_valid,
  input  logic         fill_high,
  input  logic [29:0]  fill_data,
  output logic         passing,
  output logic         initializing,
  input  logic         access_start,
  input  logic         access_write,
  input  logic [4:0]   access_word,
  input  logic         access_high,
  input  logic [27:0]  access_data,
  output logic         access_write_done,
  output logic         access_read_done,
  output logic         req,
  output logic         we,
  output logic [5:0]   addr,
  output logic [63:0]  wdata,
  output logic [63:0]  bmask,
  input  logic         grant,
  input  logic [63:0]  rdata,
  input  logic         rvalid
);

  localparam int SLOTS = 4;
  localparam int UNIT_TAP = ceq_pkg::TAPS / 2;
  localparam int UNIT_TILE = UNIT_TAP / 4;
  localparam int UNIT_BANK = UNIT_TILE / 2;
  localparam int UNIT_HIGH = (UNIT_TILE % 2) ^ (UNIT_TILE / 4);
  localparam logic [1:0] UNIT_PHASE = 2'(UNIT_TAP % 4);
  localparam logic [13:0] UNITY = 14'd4096;

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_WRITE_FIRST,
    ACCESS_WRITE_SECOND,
    ACCESS_READ,
    ACCESS_RETURN
  } access_t;

  access_t                 access_state;
  access_t                 access_state_next;
  logic [SLOTS-1:0][59:0]  entry;
  logic [SLOTS-1:0][59:0]  entry_update;
  logic [SLOTS-1:0][59:0]  entry_next;
  logic [SLOTS-1:0]        entry_enable;
  logic [2:0]              alloc_count;
  logic [2:0]              full_count;
  logic [2:0]              read_count;
  logic [2:0]              merged_count;
  logic [2:0]              full_count_next;
  logic [2:0]              read_count_next;
  logic [2:0]              merged_count_next;
  logic [4:0]              read_word;
  logic [5:0]              write_word;
  logic [4:0]              read_word_next;
  logic [5:0]              write_word_next;
  logic [5:0]              init_word;
  logic [5:0]              init_word_next;
  logic                    mask_low;
  logic                    mask_high;
  logic                    read_pending;
  logic                    read_return;
  logic                    granted;
  logic                    take;
  logic                    pop;
  logic                    read_issue;
  logic                    merge;
  logic                    fill_done;
  logic                    req_next;
  logic                    we_next;
  logic [5:0]              addr_next;
  logic                    mask_low_next;
  logic                    mask_high_next;
  logic                    load_entry;
  logic [59:0]             load_data;
  logic [59:0]             merge_source;
  logic [59:0]             merged;
  logic                    unused_rdata;

  // bank word of the n-th word of a pass
  function automatic logic [4:0] word_address(input logic [4:0] word);
    return {word[4], word[0], word[3:1]};
  endfunction

  function automatic logic [13:0] add_saturate(input logic [13:0] weight, input logic [14:0] step);
    logic signed [15:0] sum;
    sum = 16'($signed(weight)) + 16'($signed(step));
    if (sum > 16'sd8191) begin
      return 14'sd8191;
    end else if (sum < -16'sd8191) begin
      return -14'sd8191;
    end
    return sum[13:0];
  endfunction

  function automatic logic [59:0] default_word(input logic [3:0] word);
    logic [59:0] value;
    value = '0;
    if ((BANK == UNIT_BANK) && (word[1:0] == UNIT_PHASE) && (word[2] == word[3])) begin
      if (UNIT_HIGH == 1) begin
        value[57:44] = UNITY;
      end else begin
        value[27:14] = UNITY;
      end
    end
    return value;
  endfunction

  assign granted = req & grant;
  assign take = ~req | grant;
  assign pop = granted & we & passing;
  assign read_issue = granted & ~we & passing;
  assign merge = read_return & passing;
  assign fill_done = fill_valid & fill_high;
  assign space = alloc_count < 3'(SLOTS);

  assign full_count_next = full_count + {2'd0, fill_done} - {2'd0, pop};
  assign read_count_next = read_count + {2'd0, read_issue} - {2'd0, pop};
  assign merged_count_next = merged_count + {2'd0, merge} - {2'd0, pop};
  assign read_word_next = read_word + {4'd0, read_issue};
  assign write_word_next = write_word + {5'd0, pop};
  assign init_word_next = init_word + {5'd0, granted};

  // read-modify-write merge
  assign merge_source = entry[merged_count[1:0]];
  assign merged[59:58] = 2'd0;
  assign merged[57:44] = add_saturate(rdata[59:46], merge_source[59:45]);
  assign merged[43:30] = add_saturate(rdata[45:32], merge_source[44:30]);
  assign merged[29:28] = 2'd0;
  assign merged[27:14] = add_saturate(rdata[27:14], merge_source[29:15]);
  assign merged[13:0] = add_saturate(rdata[13:0], merge_source[14:0]);
  assign unused_rdata = ^{rdata[63:60], rdata[31:28]};

  // next request
  always_comb begin
    req_next = req;
    we_next = we;
    addr_next = addr;
    mask_low_next = mask_low;
    mask_high_next = mask_high;
    load_entry = 1'b0;
    load_data = '0;
    access_state_next = access_state;
    access_write_done = 1'b0;
    access_read_done = 1'b0;
    if (initializing) begin
      if (granted && (init_word == 6'd63)) begin
        req_next = 1'b0;
      end else if (take) begin
        req_next = 1'b1;
        we_next = 1'b1;
        addr_next = init_word_next;
        mask_low_next = 1'b1;
        mask_high_next = 1'b1;
        load_entry = 1'b1;
        load_data = default_word(init_word_next[3:0]);
      end
    end else if (passing) begin
      if (take) begin
        if (merged_count_next != 3'd0) begin
          req_next = 1'b1;
          we_next = 1'b1;
          addr_next = {~active_set, word_address(write_word_next[4:0])};
          mask_low_next = 1'b1;
          mask_high_next = 1'b1;
        end else if (read_count_next < full_count_next) begin
          req_next = 1'b1;
          we_next = 1'b0;
          addr_next = {active_set, word_address(read_word_next)};
        end else begin
          req_next = 1'b0;
        end
      end
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (access_start) begin
            req_next = 1'b1;
            we_next = access_write;
            addr_next = {access_write ? 1'b0 : active_set, access_word};
            mask_low_next = ~access_high;
            mask_high_next = access_high;
            load_entry = access_write;
            load_data = {2'd0, access_data, 2'd0, access_data};
            access_state_next = access_write ? ACCESS_WRITE_FIRST : ACCESS_READ;
          end
        end
        ACCESS_WRITE_FIRST: begin
          if (granted) begin
            addr_next = {1'b1, addr[4:0]};
            access_state_next = ACCESS_WRITE_SECOND;
          end
        end
        ACCESS_WRITE_SECOND: begin
          if (granted) begin
            req_next = 1'b0;
            access_write_done = 1'b1;
            access_state_next = ACCESS_IDLE;
          end
        end
        ACCESS_READ: begin
          if (granted) begin
            req_next = 1'b0;
            access_state_next = ACCESS_RETURN;
          end
        end
        default: begin
          if (read_return) begin
            access_read_done = 1'b1;
            access_state_next = ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // request registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req <= 1'b0;
      we <= 1'b0;
      addr <= '0;
      mask_low <= 1'b0;
      mask_high <= 1'b0;
      access_state <= ACCESS_IDLE;
      read_pending <= 1'b0;
      read_return <= 1'b0;
    end else begin
      req <= req_next;
      we <= we_next;
      addr <= addr_next;
      mask_low <= mask_low_next;
      mask_high <= mask_high_next;
      access_state <= access_state_next;
      read_pending <= granted & ~we;
      read_return <= read_pending;
    end
  end

  assign wdata = {4'd0, entry[0][57:30], 4'd0, entry[0][27:0]};
  assign bmask = {{32{mask_high}}, {32{mask_low}}};

  // initialization and pass counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      initializing <= 1'b1;
      init_word <= '0;
      passing <= 1'b0;
      alloc_count <= '0;
      full_count <= '0;
      read_count <= '0;
      merged_count <= '0;
      read_word <= '0;
      write_word <= '0;
    end else begin
      if (initializing) begin
        init_word <= init_word_next;
        if (granted && (init_word == 6'd63)) begin
          initializing <= 1'b0;
        end
      end
      if (pass_start) begin
        passing <= 1'b1;
        alloc_count <= '0;
        full_count <= '0;
        read_count <= '0;
        merged_count <= '0;
        read_word <= '0;
        write_word <= '0;
      end else if (passing) begin
        alloc_count <= alloc_count + {2'd0, alloc} - {2'd0, pop};
        full_count <= full_count_next;
        read_count <= read_count_next;
        merged_count <= merged_count_next;
        read_word <= read_word_next;
        write_word <= write_word_next;
        if (write_word_next == 6'd32) begin
          passing <= 1'b0;
        end
      end
    end
  end

  // entry updates, then the shift on a write
  always_comb begin
    entry_update = entry;
    for (int k = 0; k < SLOTS; k++) begin
      if (fill_valid && (full_count == 3'(k))) begin
        if (fill_high) begin
          entry_update[k][59:30] = fill_data;
        end else begin
          entry_update[k][29:0] = fill_data;
        end
      end
      if (merge && (merged_count == 3'(k))) begin
        entry_update[k] = merged;
      end
    end
    if (load_entry) begin
      entry_update[0] = load_data;
    end
    for (int k = 0; k < SLOTS; k++) begin
      if (!pop) begin
        entry_next[k] = entry_update[k];
      end else if (k < SLOTS - 1) begin
        entry_next[k] = entry_update[k + 1];
      end else begin
        entry_next[k] = '0;
      end
      entry_enable[k] = pop | (fill_valid & (full_count == 3'(k))) | (merge & (merged_count == 3'(k)));
    end
    entry_enable[0] = entry_enable[0] | load_entry;
  end

  for (genvar k = 0; k < SLOTS; k++) begin : g_entry
    logic        entry_clk;
    logic [59:0] entry_value;

    ceq_clock_gate u_entry_gate (
      .clk         (clk),
      .reset_n     (rst_n),
      .enable      (entry_enable[k]),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_value <= '0;
      end else begin
        entry_value <= entry_next[k];
      end
    end

    assign entry[k] = entry_value;
  end

  // protocol checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!read_return || rvalid);
      assert (!(req && !grant) || (req_next && (we_next == we) && (addr_next == addr) && !load_entry));
      assert (!alloc || space);
      assert (!fill_valid || (full_count < alloc_count));
      assert (!pop || (merged_count != 3'd0));
      assert (!pass_start || (!initializing && (access_state == ACCESS_IDLE)));
      assert (!access_start || (!initializing && !passing && (access_state == ACCESS_IDLE)));
    end
  end

endmodule
