package ceq_pkg;

  // sizing
  localparam int TAPS = 32;
  localparam int TILES = TAPS / 4;
  localparam int BANKS = 4;
  localparam int SCAN_CHAINS = 18;

  // frame schedule
  localparam int FRAME_CYCLES = 40;
  localparam int ACTIVE_CYCLES = 32;
  localparam int SWAP_CHIP = 24;

  // fixed point
  localparam int SAMPLE_W = 12;
  localparam int WEIGHT_W = 14;
  localparam int WEIGHT_MAX = 8191;
  localparam int CHIP_W = 10;
  localparam int SUM_W = 32;
  localparam int CORR_W = 21;
  localparam int DESPREAD_W = 19;
  localparam int ERROR_W = 20;

  // frame_info fields
  localparam int INFO_W = 34;

endpackage
