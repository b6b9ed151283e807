// Testbench constants, case files and shared failure count
package tofd_tb_pkg;

  localparam int LANES = 8;
  localparam int MAX_WORDS = 16384;
  localparam int MAX_BEATS = 2048;
  localparam int MAX_FRAMES = 256;
  localparam int MAX_EVENTS = 64;
  localparam int MAX_RING = 128;
  localparam int SETUP_WORDS = 37;
  localparam int SKP_INTERVAL = 512;

  // Word types
  localparam logic [2:0] TYPE_IDLE = 3'd0;
  localparam logic [2:0] TYPE_SKP = 3'd1;

  // setup.hex
  localparam int SETUP_PPM = 0;
  localparam int SETUP_READY = 1;
  localparam int SETUP_FLAGS = 2;
  localparam int SETUP_BEATS = 3;
  localparam int SETUP_CORE_RELEASE = 4;
  localparam int SETUP_RING_RELEASE = 5;
  localparam int SETUP_SKEW = 6;
  localparam int SETUP_PHASE = 14;
  localparam int SETUP_LANE_RELEASE = 22;
  localparam int SETUP_SEED = 30;
  localparam int SETUP_FIRST_MARK = 31;
  localparam int SETUP_LAST_MARK = 32;
  localparam int SETUP_DEADLINE = 33;
  localparam int SETUP_CHECK_WORD = 34;
  localparam int SETUP_ADDS_WORD = 35;
  localparam int SETUP_ADDS_LANES = 36;

  localparam int FLAG_WORKLOAD = 1 << 0;
  localparam int FLAG_ELASTIC = 1 << 1;
  localparam int FLAG_SKP_ADDS = 1 << 2;
  localparam int FLAG_REGISTER_MAP = 1 << 3;
  localparam int FLAG_COUNTERS = 1 << 4;
  localparam int FLAG_HIST_BUSY = 1 << 5;
  localparam int FLAG_SKP_DROPS = 1 << 6;
  localparam int FLAG_LANE_STATUS = 1 << 7;
  localparam int FLAG_RING_RESETS = 1 << 8;
  localparam int FLAG_RESULT_COUNT = 1 << 9;

  // events.hex actions
  localparam int ACTION_LANE_RESET = 1;
  localparam int ACTION_CORE_RESET = 2;
  localparam int ACTION_RING_RESET = 3;
  localparam int ACTION_ALL_RESETS = 4;
  localparam int ACTION_CLOCK_STOP = 5;
  localparam int ACTION_READY_HOLD = 6;
  localparam int ACTION_STALLED_READ = 8;
  localparam int ACTION_DOWN_READ = 9;
  localparam int ACTION_STOP_RESET = 10;
  localparam int ACTION_MIN_REWRITE = 11;
  localparam int ACTION_ADDS_READ = 12;
  localparam int ACTION_CROSSING_RESET = 13;

  // Ring host outcomes
  localparam int RING_DONE = 0;
  localparam int RING_LOST = 1;
  localparam int RING_SILENT = 2;

  // A node refuses an access to a domain that is down within one lap of the ring
  localparam int REFUSE_LIMIT = 64;

  // A crossing takes at most 5 ring cycles, far less than a lap of the ring,
  // so an access to an idle domain that is up is answered on its first poll.
  // That is 49 cycles after the transfer, and each further poll adds a lap of
  // 24 cycles.
  localparam int ANSWER_LIMIT = 60;

  // The request toggle of lane 0's node flips 9 ring cycles after the
  // transfer, and 2 more for each lane further on. A reset pin that falls 3 ns
  // later is seen by the node one ring cycle before the acknowledge.
  localparam int CROSSING_CYCLES = 9;
  localparam int CROSSING_DELAY_PS = 3000;
  localparam int RING_PERIOD_PS = 10_000;

  // Register map
  localparam int DOMAIN_CORE = 1;
  localparam int DOMAIN_LANE = 2;
  localparam logic [9:0] TOP_STATUS = 10'h000;
  localparam logic [9:0] TOP_CONTROL = 10'h004;
  localparam logic [9:0] KF_Q = 10'h008;
  localparam logic [9:0] KF_R = 10'h00C;
  localparam logic [9:0] CAL_STAGE = 10'h010;
  localparam logic [9:0] DESK_ERRORS = 10'h018;
  localparam logic [9:0] RESULT_COUNT = 10'h01C;
  localparam logic [9:0] LANE_STATUS = 10'h000;
  localparam logic [9:0] FORMAT_ERRORS = 10'h004;
  localparam logic [9:0] SKP_ADDS = 10'h00C;
  localparam logic [9:0] HIST_MIN_COUNT = 10'h010;
  localparam logic [9:0] HIST_BUSY_MAX = 10'h014;
  localparam logic [9:0] DESK_MAX_LEVEL = 10'h018;
  localparam logic [9:0] CRC_ERRORS = 10'h000;
  localparam logic [9:0] SKP_DROPS = 10'h004;
  localparam logic [9:0] EB_STATUS = 10'h008;
  localparam logic [9:0] EB_OVERFLOWS = 10'h00C;

  localparam logic [31:0] KF_Q_RESET = 32'h0008_0010;
  localparam logic [31:0] KF_R_RESET = 32'h0400_0040;
  localparam int DESK_DEPTH = 48;
  localparam int EB_DEPTH = 16;
  // Tracking starts at a write fill of 8, and SKP adds keep the read fill,
  // which trails the write fill, from falling below 5.
  localparam int EB_FILL_LOW = 4;
  localparam int HIST_FREE_LIMIT = 16;

  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 60) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endfunction

  function automatic string test_name();
    string name;
    if (!$value$plusargs("test=%s", name)) begin
      name = "workload";
    end
    return name;
  endfunction

  function automatic string case_file(string file);
    return {"tests/cases/", test_name(), "/", file};
  endfunction

  function automatic logic [15:0] top_register(logic [9:0] offset);
    return {4'd0, 2'(DOMAIN_CORE), offset};
  endfunction

  function automatic logic [15:0] lane_register(int lane, int domain, logic [9:0] offset);
    return {4'(lane + 1), 2'(domain), offset};
  endfunction

  function automatic string describe_beat(logic [63:0] beat);
    return $sformatf(
        "spot %0d range %0d velocity %0d amplitude %0d flags %06b (new %0b wrap %0b sat %0b weak %0b no_phase %0b gated %0b)",
        beat[63:54], beat[15:0], $signed(beat[31:16]), beat[47:32], beat[53:48], beat[52],
        beat[53], beat[51], beat[50], beat[49], beat[48]);
  endfunction

endpackage
