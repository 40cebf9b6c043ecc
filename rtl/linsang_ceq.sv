module linsang_ceq (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,

  input  logic [23:0] smp_ant0,
  input  logic [23:0] smp_ant1,
  input  logic        smp_carrier,
  input  logic        smp_valid,

  output logic [9:0]  chip_i,
  output logic [9:0]  chip_q,
  output logic [1:0]  chip_tag,
  output logic        chip_valid,
  input  logic        chip_ready,

  input  logic [31:0] pc_data,
  input  logic [8:0]  pc_addr,
  input  logic        pc_strobe,

  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic        cfg_write,
  input  logic        cfg_req,
  output logic [31:0] cfg_rdata,
  output logic        cfg_ack,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [17:0] scan_in,
  output logic [17:0] scan_out
);

  import ceq_pkg::*;

  // resets
  logic rst_core_sync_n;
  logic rst_smp_flush_n;
  logic rst_cfg_sync_n;
  logic smp_released;

  ceq_clk_rst u_clk_rst (
    .clk_core         (clk_core),
    .clk_smp          (clk_smp),
    .clk_cfg          (clk_cfg),
    .rst_core_n       (rst_core_n),
    .rst_smp_n        (rst_smp_n),
    .rst_cfg_n        (rst_cfg_n),
    .test_mode        (test_mode),
    .rst_core_sync_n  (rst_core_sync_n),
    .rst_smp_flush_n  (rst_smp_flush_n),
    .rst_cfg_sync_n   (rst_cfg_sync_n),
    .smp_released     (smp_released)
  );

  // sample fifo
  logic        init_busy;
  logic        ring_ready;
  logic        entry_valid;
  logic [1:0]  entry_pos;
  logic [47:0] entry_data;
  logic        seq_err_set;
  logic        smp_ovf;

  ceq_smp_fifo u_smp_fifo (
    .clk_smp          (clk_smp),
    .rst_smp_flush_n  (rst_smp_flush_n),
    .smp_valid        (smp_valid),
    .smp_carrier      (smp_carrier),
    .smp_ant0         (smp_ant0),
    .smp_ant1         (smp_ant1),
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_sync_n),
    .smp_released     (smp_released),
    .scan_en          (scan_en),
    .init_busy        (init_busy),
    .ring_ready       (ring_ready),
    .entry_valid      (entry_valid),
    .entry_pos        (entry_pos),
    .entry_data       (entry_data),
    .seq_err_set      (seq_err_set),
    .smp_ovf          (smp_ovf)
  );

  // frame sequencer
  logic              chip_done;
  logic              write_now;
  logic              rings_full;
  logic              swap_ready;
  logic              adapt_en;
  logic [3:0]        out_scale;
  logic [1:0][1:0]   pilot_chip;
  logic              pilot_on;
  logic              pilot_wait;
  logic              window_reload;
  logic              frame_run;
  logic [5:0]        frame_cycle;
  logic [23:0]       frame_chip;
  logic              array_rd_en;
  logic [5:0]        array_rd_addr;
  logic              line_shift;
  logic [1:0]        reload_frame;
  logic              corr_dump;
  logic [INFO_W-1:0] frame_info;
  logic              sym_end;
  logic              sym_update;
  logic [1:0]        sym_pilot_index;
  logic              sym_latch;
  logic              swap_done;
  logic [23:0]       last_swap;
  logic              active_set;
  logic              backlog_set;
  logic              swap_late;
  logic [23:0]       chip_count;

  ceq_frame_ctrl u_frame_ctrl (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .scan_en         (scan_en),
    .chip_done       (chip_done),
    .write_now       (write_now),
    .init_busy       (init_busy),
    .swap_ready      (swap_ready),
    .out_scale       (out_scale),
    .pilot_chip      (pilot_chip),
    .pilot_on        (pilot_on),
    .pilot_wait      (pilot_wait),
    .window_reload   (window_reload),
    .adapt_en        (adapt_en),
    .frame_run       (frame_run),
    .frame_cycle     (frame_cycle),
    .frame_chip      (frame_chip),
    .array_rd_en     (array_rd_en),
    .array_rd_addr   (array_rd_addr),
    .line_shift      (line_shift),
    .reload_frame    (reload_frame),
    .corr_dump       (corr_dump),
    .frame_info      (frame_info),
    .sym_end         (sym_end),
    .sym_update      (sym_update),
    .sym_pilot_index (sym_pilot_index),
    .sym_latch       (sym_latch),
    .swap_done       (swap_done),
    .last_swap       (last_swap),
    .active_set      (active_set),
    .backlog_set     (backlog_set),
    .rings_full      (rings_full),
    .swap_late       (swap_late),
    .chip_count      (chip_count)
  );

  // sample rings
  logic [1:0]      load_even;
  logic [1:0]      load_odd;
  logic [7:0]      write_address;
  logic            read_load;
  logic [9:0]      read_base;
  logic            read_drive;
  logic            history;
  logic [3:0][7:0] window;
  logic [3:0][47:0] line_word;

  ceq_ring_ctrl u_ring_ctrl (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .entry_valid   (entry_valid),
    .entry_pos     (entry_pos),
    .frame_run     (frame_run),
    .frame_cycle   (frame_cycle),
    .frame_chip    (frame_chip[8:0]),
    .reload_frame  (reload_frame),
    .rings_full    (rings_full),
    .load_even     (load_even),
    .load_odd      (load_odd),
    .ring_ready    (ring_ready),
    .write_now     (write_now),
    .write_address (write_address),
    .read_load     (read_load),
    .read_base     (read_base),
    .read_drive    (read_drive),
    .history       (history),
    .chip_done     (chip_done)
  );

  ceq_ring u_ring_c0a0 (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .sample        (entry_data[23:0]),
    .load_even     (load_even[0]),
    .load_odd      (load_odd[0]),
    .write_now     (write_now),
    .write_address (write_address),
    .read_load     (read_load),
    .read_base     (read_base),
    .read_drive    (read_drive),
    .history       (history),
    .window        (window[0]),
    .line_word     (line_word[0])
  );

  ceq_ring u_ring_c0a1 (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .sample        (entry_data[47:24]),
    .load_even     (load_even[0]),
    .load_odd      (load_odd[0]),
    .write_now     (write_now),
    .write_address (write_address),
    .read_load     (read_load),
    .read_base     (read_base),
    .read_drive    (read_drive),
    .history       (history),
    .window        (window[1]),
    .line_word     (line_word[1])
  );

  ceq_ring u_ring_c1a0 (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .sample        (entry_data[23:0]),
    .load_even     (load_even[1]),
    .load_odd      (load_odd[1]),
    .write_now     (write_now),
    .write_address (write_address),
    .read_load     (read_load),
    .read_base     (read_base),
    .read_drive    (read_drive),
    .history       (history),
    .window        (window[2]),
    .line_word     (line_word[2])
  );

  ceq_ring u_ring_c1a1 (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .sample        (entry_data[47:24]),
    .load_even     (load_even[1]),
    .load_odd      (load_odd[1]),
    .write_now     (write_now),
    .write_address (write_address),
    .read_load     (read_load),
    .read_base     (read_base),
    .read_drive    (read_drive),
    .history       (history),
    .window        (window[3]),
    .line_word     (line_word[3])
  );

  // weight banks
  logic [BANKS-1:0]        nlms_req;
  logic [BANKS-1:0]        nlms_we;
  logic [BANKS-1:0][5:0]   nlms_addr;
  logic [BANKS-1:0][63:0]  nlms_wdata;
  logic [BANKS-1:0][63:0]  nlms_bmask;
  logic [BANKS-1:0]        nlms_grant;
  logic [BANKS-1:0][63:0]  bank_rdata;
  logic [BANKS-1:0]        nlms_rvalid;

  ceq_weight_bank u_wbank0 (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .test_mode     (test_mode),
    .array_rd_en   (array_rd_en),
    .array_rd_addr (array_rd_addr),
    .nlms_req      (nlms_req[0]),
    .nlms_we       (nlms_we[0]),
    .nlms_addr     (nlms_addr[0]),
    .nlms_wdata    (nlms_wdata[0]),
    .nlms_bmask    (nlms_bmask[0]),
    .nlms_grant    (nlms_grant[0]),
    .rdata         (bank_rdata[0]),
    .nlms_rvalid   (nlms_rvalid[0])
  );

  ceq_weight_bank u_wbank1 (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .test_mode     (test_mode),
    .array_rd_en   (array_rd_en),
    .array_rd_addr (array_rd_addr),
    .nlms_req      (nlms_req[1]),
    .nlms_we       (nlms_we[1]),
    .nlms_addr     (nlms_addr[1]),
    .nlms_wdata    (nlms_wdata[1]),
    .nlms_bmask    (nlms_bmask[1]),
    .nlms_grant    (nlms_grant[1]),
    .rdata         (bank_rdata[1]),
    .nlms_rvalid   (nlms_rvalid[1])
  );

  ceq_weight_bank u_wbank2 (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .test_mode     (test_mode),
    .array_rd_en   (array_rd_en),
    .array_rd_addr (array_rd_addr),
    .nlms_req      (nlms_req[2]),
    .nlms_we       (nlms_we[2]),
    .nlms_addr     (nlms_addr[2]),
    .nlms_wdata    (nlms_wdata[2]),
    .nlms_bmask    (nlms_bmask[2]),
    .nlms_grant    (nlms_grant[2]),
    .rdata         (bank_rdata[2]),
    .nlms_rvalid   (nlms_rvalid[2])
  );

  ceq_weight_bank u_wbank3 (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .test_mode     (test_mode),
    .array_rd_en   (array_rd_en),
    .array_rd_addr (array_rd_addr),
    .nlms_req      (nlms_req[3]),
    .nlms_we       (nlms_we[3]),
    .nlms_addr     (nlms_addr[3]),
    .nlms_wdata    (nlms_wdata[3]),
    .nlms_bmask    (nlms_bmask[3]),
    .nlms_grant    (nlms_grant[3]),
    .rdata         (bank_rdata[3]),
    .nlms_rvalid   (nlms_rvalid[3])
  );

  // filter array and tap correlators
  logic                   sum_valid;
  logic [1:0]             sum_cs;
  logic [SUM_W-1:0]       sum_i;
  logic [SUM_W-1:0]       sum_q;
  logic [INFO_W-1:0]      sum_info;
  logic                   corr_valid;
  logic [3:0]             corr_idx;
  logic [TILES-1:0][41:0] corr_data;

  ceq_filter_array u_filter_array (
    .clk        (clk_core),
    .rst_n      (rst_core_sync_n),
    .scan_en    (scan_en),
    .frame_run  (frame_run),
    .frame_cycle (frame_cycle),
    .frame_info (frame_info),
    .bank_rdata (bank_rdata),
    .line_word  (line_word),
    .line_shift (line_shift),
    .corr_dump  (corr_dump),
    .sum_valid  (sum_valid),
    .sum_cs     (sum_cs),
    .sum_i      (sum_i),
    .sum_q      (sum_q),
    .sum_info   (sum_info),
    .corr_valid (corr_valid),
    .corr_idx   (corr_idx),
    .corr_data  (corr_data)
  );

  // pilot code buffer
  logic        pilot_arm;
  logic        pilot_disarm;
  logic [15:0] start_symbol;
  logic [7:0]  start_word;
  logic        pilot_en;

  ceq_code_buf u_code_buf (
    .clk          (clk_core),
    .rst_n        (rst_core_sync_n),
    .rst_smp_n    (rst_smp_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .pc_strobe    (pc_strobe),
    .pc_addr      (pc_addr),
    .pc_data      (pc_data),
    .pilot_arm    (pilot_arm),
    .pilot_disarm (pilot_disarm),
    .start_symbol (start_symbol),
    .start_word   (start_word),
    .frame_run    (frame_run),
    .frame_cycle  (frame_cycle),
    .frame_symbol (frame_chip[23:8]),
    .chip_in_word (frame_chip[3:0]),
    .sym_latch    (sym_latch),
    .pilot_chip   (pilot_chip),
    .pilot_on     (pilot_on),
    .pilot_en     (pilot_en),
    .pilot_wait   (pilot_wait)
  );

  // output stage
  logic                       drop_set;
  logic                       clip_set;
  logic [1:0]                 clip_cs;
  logic                       despread_valid;
  logic                       despread_pilot;
  logic [3:0][2*ERROR_W-1:0]  despread;

  ceq_out_stage u_out_stage (
    .clk            (clk_core),
    .rst_n          (rst_core_sync_n),
    .scan_en        (scan_en),
    .sum_valid      (sum_valid),
    .sum_cs         (sum_cs),
    .sum_i          (sum_i),
    .sum_q          (sum_q),
    .sum_info       (sum_info),
    .chip_valid     (chip_valid),
    .chip_i         (chip_i),
    .chip_q         (chip_q),
    .chip_tag       (chip_tag),
    .chip_ready     (chip_ready),
    .drop_set       (drop_set),
    .clip_set       (clip_set),
    .clip_cs        (clip_cs),
    .despread_valid (despread_valid),
    .despread_pilot (despread_pilot),
    .despread       (despread)
  );

  // nlms engine
  logic [31:0]               mu;
  logic [15:0]               ref_level;
  logic                      pass_busy;
  logic [3:0][2*ERROR_W-1:0] error;
  logic                      wacc_req;
  logic                      wacc_we;
  logic [7:0]                wacc_index;
  logic [27:0]               wacc_wdata;
  logic                      wacc_done;
  logic [27:0]               wacc_rdata;

  ceq_nlms u_nlms (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .scan_en         (scan_en),
    .corr_valid      (corr_valid),
    .corr_idx        (corr_idx),
    .corr_data       (corr_data),
    .despread_valid  (despread_valid),
    .despread_pilot  (despread_pilot),
    .despread        (despread),
    .sym_end         (sym_end),
    .sym_update      (sym_update),
    .sym_pilot_index (sym_pilot_index),
    .mu              (mu),
    .ref_level       (ref_level),
    .out_scale       (out_scale),
    .active_set      (active_set),
    .swap_done       (swap_done),
    .swap_ready      (swap_ready),
    .init_busy       (init_busy),
    .pass_busy       (pass_busy),
    .error           (error),
    .wacc_req        (wacc_req),
    .wacc_we         (wacc_we),
    .wacc_index      (wacc_index),
    .wacc_wdata      (wacc_wdata),
    .wacc_done       (wacc_done),
    .wacc_rdata      (wacc_rdata),
    .nlms_req        (nlms_req),
    .nlms_we         (nlms_we),
    .nlms_addr       (nlms_addr),
    .nlms_wdata      (nlms_wdata),
    .nlms_bmask      (nlms_bmask),
    .nlms_grant      (nlms_grant),
    .nlms_rdata      (bank_rdata),
    .nlms_rvalid     (nlms_rvalid)
  );

  // register port
  ceq_regs u_regs (
    .clk_cfg       (clk_cfg),
    .rst_cfg_n     (rst_cfg_sync_n),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_write     (cfg_write),
    .cfg_req       (cfg_req),
    .cfg_rdata     (cfg_rdata),
    .cfg_ack       (cfg_ack),
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_sync_n),
    .rst_core_port_n (rst_core_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .sym_latch     (sym_latch),
    .chip_count    (chip_count),
    .last_swap     (last_swap),
    .backlog_set   (backlog_set),
    .swap_late     (swap_late),
    .smp_ovf       (smp_ovf),
    .seq_err_set   (seq_err_set),
    .drop_set      (drop_set),
    .clip_set      (clip_set),
    .clip_cs       (clip_cs),
    .pilot_en      (pilot_en),
    .pilot_on      (pilot_on),
    .pilot_arm     (pilot_arm),
    .pilot_disarm  (pilot_disarm),
    .start_symbol  (start_symbol),
    .start_word    (start_word),
    .init_busy     (init_busy),
    .pass_busy     (pass_busy),
    .error         (error),
    .wacc_req      (wacc_req),
    .wacc_we       (wacc_we),
    .wacc_index    (wacc_index),
    .wacc_wdata    (wacc_wdata),
    .wacc_done     (wacc_done),
    .wacc_rdata    (wacc_rdata),
    .adapt_en      (adapt_en),
    .out_scale     (out_scale),
    .mu            (mu),
    .ref_level     (ref_level),
    .window        (window),
    .window_reload (window_reload)
  );

  // scan chains are stitched after synthesis
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out = '0;

endmodule
