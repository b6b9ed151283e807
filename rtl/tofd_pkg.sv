package tofd_pkg;

  // Build size
  // Histogram engines per lane, accepted range 1 to 6. A package constant,
  // because the hardened lane is placed without parameter overrides.
  localparam int HIST_ENGINES = 5;
  localparam int SLOT_W = 3;

  // Word types
  localparam logic [2:0] TYPE_IDLE = 3'd0;
  localparam logic [2:0] TYPE_SKP = 3'd1;
  localparam logic [2:0] TYPE_MARK = 3'd2;
  localparam logic [2:0] TYPE_SOP = 3'd3;
  localparam logic [2:0] TYPE_DATA = 3'd4;
  localparam logic [2:0] TYPE_EOP = 3'd5;

  // Packet kinds
  localparam logic [1:0] KIND_OPEN = 2'd0;
  localparam logic [1:0] KIND_CLOSE = 2'd1;
  localparam logic [1:0] KIND_EVENTS = 2'd2;
  localparam logic [1:0] KIND_TAPS = 2'd3;

  // Buffers
  localparam int EB_DEPTH = 16;
  localparam int EB_PTR_W = 5;
  localparam int EB_WORD_W = 36;
  localparam int EB_DROP_ABOVE = 10;
  localparam int EB_ADD_BELOW = 6;
  localparam int EB_RESTART_BELOW = 4;
  localparam int DESK_DEPTH = 48;
  localparam int DESK_LEVEL_W = 6;
  localparam int DESK_WINDOW = 30;
  localparam int DESK_STALL = 5;
  localparam int TICK_DIVIDE = 6;

  // Histogram
  localparam int BINS = 64;
  localparam int BIN_W = 10;
  localparam int RESULT_LATENCY = 24;

  // Frames the merge may lag the deskew, as far as the lanes' waiting-token
  // counters reach, and the stints of one lane it keeps apart
  localparam int FRAME_W = 9;
  localparam int STINTS = 2;

  // Lane result record
  localparam int RES_W = 82;
  localparam int RES_TOKEN = 81;
  localparam int RES_FIFO_DEPTH = 4;

  // Register ring
  localparam int RING_W = 16;
  localparam logic [1:0] RING_POLL = 2'd0;
  localparam logic [1:0] RING_READ = 2'd1;
  localparam logic [1:0] RING_WRITE = 2'd2;
  localparam logic [1:0] RING_RESPONSE = 2'd3;
  localparam logic [1:0] DOMAIN_CORE = 2'd1;
  localparam logic [1:0] DOMAIN_LANE = 2'd2;
  localparam int RING_TIMEOUT = 256;

  // Lanes and scan
  localparam int LANES = 8;
  localparam int LANE_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 5;
  localparam int TOP_SCAN_PORTS = TOP_SCAN_CHAINS + LANES * LANE_SCAN_CHAINS;

  // CORDIC angle table, atan(2**-i) in 2**-16 turn
  localparam logic [15:0] CORDIC_ATAN [16] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163, 16'd81,
    16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1, 16'd1, 16'd0
  };

  // Wrap and range
  localparam int RANGE_SCALE = 5996;
  localparam int WRAP_MAX = 6;

  // Tracker parameter resets, 12.4 fixed point
  localparam logic [15:0] KF_Q0_RESET = 16'd16;
  localparam logic [15:0] KF_Q1_RESET = 16'd8;
  localparam logic [15:0] KF_R_RESET = 16'd64;
  localparam logic [15:0] KF_PINIT_RESET = 16'd1024;

endpackage
