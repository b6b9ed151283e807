// Directed testbench of one tofd_lane, driven at its own ports
module tofd_lane_tb;

  localparam logic [2:0] TYPE_IDLE = 3'd0;
  localparam logic [2:0] TYPE_SKP = 3'd1;
  localparam logic [2:0] TYPE_MARK = 3'd2;
  localparam logic [2:0] TYPE_DATA = 3'd4;

  localparam int DESK_DEPTH = 48;
  localparam int TICK_DIVIDE = 6;

  // Ring frames and the lane's registers
  localparam logic [1:0] RING_POLL = 2'd0;
  localparam logic [1:0] RING_READ = 2'd1;
  localparam logic [1:0] RING_RESPONSE = 2'd3;
  localparam logic [3:0] NODE = 4'd1;
  localparam logic [1:0] DOMAIN_CORE = 2'd1;
  localparam logic [1:0] DOMAIN_LANE = 2'd2;
  localparam logic [9:0] LANE_STATUS = 10'h000;
  localparam logic [9:0] SKP_ADDS = 10'h00C;
  localparam logic [9:0] EB_STATUS = 10'h008;
  localparam int RING_LAPS = 64;

  // setup.hex
  localparam int SETUP_WORDS = 3;
  localparam int SETUP_PPM = 0;
  localparam int SETUP_SKP_INTERVAL = 1;
  localparam int SETUP_RUN_WORDS = 2;

  // Design ports
  logic [31:0] phy_data = '0;
  logic [2:0] phy_type = TYPE_IDLE;
  logic lane_rclk = 1'b0;
  logic lane_rst_n = 1'b0;
  logic res_valid;
  logic res_credit = 1'b0;
  logic [81:0] res_data;
  logic desk_tick = 1'b0;
  logic desk_pop = 1'b0;
  logic desk_hunt = 1'b0;
  logic [5:0] desk_level;
  logic desk_mark;
  logic desk_error;
  logic lane_up;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  tofd_lane dut (
    .phy_data(phy_data),
    .phy_type(phy_type),
    .lane_rclk(lane_rclk),
    .lane_rst_n(lane_rst_n),
    .res_valid(res_valid),
    .res_credit(res_credit),
    .res_data(res_data),
    .desk_tick(desk_tick),
    .desk_pop(desk_pop),
    .desk_hunt(desk_hunt),
    .desk_level(desk_level),
    .desk_mark(desk_mark),
    .desk_error(desk_error),
    .lane_up(lane_up),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .lane_id(3'd0),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic [31:0] setup [SETUP_WORDS];
  string test;
  int failures = 0;
  real core_period_ps;
  real word_period_ps;
  logic clocks_run = 1'b0;
  logic scan_run = 1'b0;
  logic pop_request = 1'b0;
  logic hunt_request = 1'b0;
  longint words_sent = 0;
  longint ticks_sent = 0;
  logic [3:0] ring_tag = '0;

  // Word stream: SKPs or IDLE with SKP pairs, and from mark_word on a MARK and DATA
  longint mark_word = -1;

  function automatic void fail(string message);
    failures++;
    if (failures <= 40) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endfunction

  function automatic logic [34:0] word_at(longint index);
    int interval;
    interval = int'(setup[SETUP_SKP_INTERVAL]);
    if (mark_word >= 0 && index == mark_word) begin
      return {TYPE_MARK, 32'd0};
    end
    if (mark_word >= 0 && index > mark_word) begin
      return {TYPE_DATA, 32'(index)};
    end
    if (interval == 1 || (interval > 1 && index % interval < 2)) begin
      return {TYPE_SKP, 32'd0};
    end
    return {TYPE_IDLE, 32'd0};
  endfunction

  // Clocks, which stop low
  initial begin
    longint edge_count;
    wait (clocks_run);
    edge_count = 0;
    while (clocks_run) begin
      edge_count++;
      #(real'(edge_count) * core_period_ps / 2.0 * 1ps - $realtime);
      if (clocks_run || core_clk) begin
        core_clk = ~core_clk;
      end
    end
  end

  initial begin
    longint edge_count;
    wait (clocks_run);
    edge_count = 0;
    while (clocks_run) begin
      edge_count++;
      #((1700.0 + real'(edge_count) * word_period_ps / 2.0) * 1ps - $realtime);
      if (clocks_run || lane_rclk) begin
        lane_rclk = ~lane_rclk;
      end
    end
  end

  initial begin
    wait (clocks_run);
    #3.1ns;
    while (clocks_run) begin
      ring_clk = 1'b1;
      #5ns;
      ring_clk = 1'b0;
      #5ns;
    end
  end

  initial begin
    wait (scan_run);
    while (scan_run) begin
      scan_clk = 1'b1;
      #5ns;
      scan_clk = 1'b0;
      #5ns;
    end
  end

  // Inputs change on falling edges, clear of the design's rising edges
  // behind the clock muxes

  // PHY words, on the lane clock or on scan_clk in scan mode
  always @(negedge lane_rclk or negedge scan_clk) begin
    {phy_type, phy_data} <= word_at(words_sent);
    words_sent <= words_sent + 1;
  end

  // Deskew control as the top drives it: a tick one core cycle in six, and
  // a pop or a hunt only with a tick
  always @(negedge core_clk or negedge scan_clk) begin
    int phase;
    phase = int'(ticks_sent % TICK_DIVIDE);
    desk_tick <= phase == 0;
    desk_pop <= phase == 0 && pop_request;
    desk_hunt <= phase == 0 && hunt_request;
    if (phase == 0) begin
      pop_request <= 1'b0;
      hunt_request <= 1'b0;
    end
    ticks_sent <= ticks_sent + 1;
  end

  // Register read over the ring, resent as a poll until the response comes
  task automatic ring_read(logic [1:0] domain, logic [9:0] offset, output logic [31:0] rdata,
                           output logic error);
    logic [15:0] frame [4];
    logic [15:0] back [4];
    logic answered;
    ring_tag = ring_tag + 4'd1;
    frame[0] = {RING_READ, ring_tag, NODE, 1'b0, 5'd0};
    frame[1] = {NODE, domain, offset};
    frame[2] = '0;
    frame[3] = '0;
    answered = 1'b0;
    rdata = '0;
    error = 1'b1;
    for (int lap = 0; lap < RING_LAPS && !answered; lap++) begin
      // The frame starts to come back while its last flits are still going in
      fork
        begin
          for (int flit = 0; flit < 4; flit++) begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data = frame[flit];
          end
          @(negedge ring_clk);
          ring_in_valid = 1'b0;
        end
        begin
          @(negedge ring_clk);
          while (ring_out_valid !== 1'b1) begin
            @(negedge ring_clk);
          end
          for (int flit = 0; flit < 4; flit++) begin
            if (ring_out_valid !== 1'b1) begin
              fail("ring: frame came back cut short");
            end
            back[flit] = ring_out_data;
            @(negedge ring_clk);
          end
        end
      join
      if (back[0][15:14] == RING_RESPONSE && back[0][13:10] == ring_tag) begin
        answered = 1'b1;
        rdata = {back[3], back[2]};
        error = back[0][5];
      end else if (back[0][15:14] != RING_POLL || back[0][13:10] != ring_tag) begin
        fail($sformatf("ring: frame came back as %04h", back[0]));
      end
      frame[0] = {RING_POLL, ring_tag, NODE, 1'b0, 5'd0};
    end
    if (!answered) begin
      fail($sformatf("ring: no response to the read of %0d:%03h", domain, offset));
    end
  endtask

  task automatic register_value(logic [1:0] domain, logic [9:0] offset, string name,
                                output logic [31:0] value);
    logic error;
    ring_read(domain, offset, value, error);
    if (error) begin
      fail($sformatf("%s read answered with an error", name));
    end
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Pops at an empty buffer, then a hold at a MARK until the buffer is full
  task automatic desk_errors();
    logic [31:0] status;
    int wait_cycles;

    core_cycles(20 * TICK_DIVIDE);
    if (desk_level !== '0 || desk_error !== 1'b0 || desk_mark !== 1'b0) begin
      fail($sformatf("before the pop: level %0d, mark %0b, error %0b with only SKPs sent",
                     desk_level, desk_mark, desk_error));
    end

    pop_request = 1'b1;
    wait_cycles = 0;
    while (desk_error !== 1'b1 && wait_cycles < 4 * TICK_DIVIDE) begin
      @(posedge core_clk);
      wait_cycles++;
    end
    if (desk_error !== 1'b1) begin
      fail("desk_error did not rise after a pop of the empty buffer");
    end
    core_cycles(10 * TICK_DIVIDE);
    if (desk_error !== 1'b1) begin
      fail("desk_error fell without desk_hunt");
    end
    register_value(DOMAIN_CORE, LANE_STATUS, "LANE_STATUS", status);
    if (status[3:0] !== 4'b0101) begin
      fail($sformatf("LANE_STATUS %08h after the pop while empty, expected ready and desk_error",
                     status));
    end

    hunt_request = 1'b1;
    core_cycles(4 * TICK_DIVIDE);
    if (desk_error !== 1'b0) begin
      fail("desk_error still high after desk_hunt");
    end

    // The MARK is held at the head, so every later word stays until the buffer fills
    mark_word = words_sent + 4;
    wait_cycles = 0;
    while (desk_error !== 1'b1 && wait_cycles < (DESK_DEPTH + 24) * TICK_DIVIDE) begin
      @(posedge core_clk);
      wait_cycles++;
      if (desk_error !== 1'b1 && desk_level > DESK_DEPTH) begin
        fail($sformatf("desk_level %0d above the depth", desk_level));
      end
    end
    if (desk_error !== 1'b1) begin
      fail($sformatf("desk_error did not rise while the buffer held a MARK (level %0d)",
                     desk_level));
    end
    if (desk_level !== 6'(DESK_DEPTH) || desk_mark !== 1'b1) begin
      fail($sformatf("push into the full buffer: level %0d, mark %0b, expected %0d with the MARK held",
                     desk_level, desk_mark, DESK_DEPTH));
    end
    $display("pop while empty and push while full both set desk_error");
  endtask

  // The case runs the lane 4% slow with a SKP pair every 16 words, far
  // outside the 300 ppm of the stream, so that 128 adds take 16 us of
  // traffic instead of 1.7 ms.
  task automatic skp_adds();
    logic [31:0] adds;
    logic [31:0] status;
    logic [31:0] fill;
    longint run_words;
    longint behind;

    run_words = longint'(setup[SETUP_RUN_WORDS]);
    while (words_sent < run_words) begin
      core_cycles(64);
    end

    // Every tick since the read side started took a word or an add. The read
    // side starts at a fill of 8 and the fill stays within the buffer, so the
    // adds equal the ticks less the words to within 16.
    behind = ticks_sent / TICK_DIVIDE - words_sent;
    register_value(DOMAIN_CORE, SKP_ADDS, "SKP_ADDS", adds);
    register_value(DOMAIN_CORE, LANE_STATUS, "LANE_STATUS", status);
    register_value(DOMAIN_LANE, EB_STATUS, "EB_STATUS", fill);
    $display("%0d words over %0d ticks, %0d behind: SKP_ADDS %0d, fill %0d to %0d",
             words_sent, ticks_sent / TICK_DIVIDE, behind, adds[15:0], fill[4:0], fill[9:5]);
    if (behind < 140) begin
      fail($sformatf("the lane fell only %0d words behind the ticks", behind));
    end
    if (longint'(adds[15:0]) < behind - 16 || longint'(adds[15:0]) > behind + 16) begin
      fail($sformatf("SKP_ADDS %0d, expected %0d to %0d", adds[15:0], behind - 16, behind + 16));
    end
    if (status[3] !== 1'b0 || fill[10] !== 1'b0) begin
      fail($sformatf("elastic buffer underflow %0b, overflow %0b", status[3], fill[10]));
    end
  endtask

  // Capture in scan mode: every domain on scan_clk, scan_en low
  task automatic scan_capture();
    int wait_cycles;

    core_cycles(20 * TICK_DIVIDE);
    if (desk_mark !== 1'b0 || desk_level !== '0) begin
      fail("deskew buffer not empty before scan mode");
    end

    // Functional clocks stop low before the mux changes, to avoid a false edge
    clocks_run = 1'b0;
    #20ns;
    scan_mode = 1'b1;
    #20ns;
    // Words now arrive every cycle and leave one per tick, so the elastic
    // buffer overflows. Only the MARK and the words behind it that get
    // through are checked.
    mark_word = words_sent + 1;
    scan_run = 1'b1;

    wait_cycles = 0;
    while (desk_mark !== 1'b1 && wait_cycles < 80 * TICK_DIVIDE) begin
      @(posedge scan_clk);
      wait_cycles++;
    end
    if (desk_mark !== 1'b1) begin
      fail("no MARK reached the deskew head with the lane clocked by scan_clk");
    end else begin
      $display("MARK at the deskew head %0d scan_clk cycles after scan mode began", wait_cycles);
    end
    repeat (12 * TICK_DIVIDE) @(posedge scan_clk);
    if (desk_level < 6'd8 || desk_error !== 1'b0) begin
      fail($sformatf("scan capture: level %0d, error %0b, expected the words after the MARK held",
                     desk_level, desk_error));
    end
    scan_run = 1'b0;
  endtask

  // Set-up and main sequence
  initial begin
    real period_ns;
    int ppm;

    for (int i = 0; i < SETUP_WORDS; i++) begin
      setup[i] = '1;
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "lane_desk_errors";
    end
    $readmemh({"tests/cases/", test, "/setup.hex"}, setup);
    if (setup[SETUP_WORDS-1] == '1) begin
      fail($sformatf("tests/cases/%s/setup.hex missing or short", test));
    end

    // A 0.667 ns request keeps the core at 666.667 ps, so that the tick is 250 MHz
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.667;
    end
    core_period_ps = period_ns * 1000.0;
    if (period_ns > 0.6665 && period_ns < 0.6675) begin
      core_period_ps = 2000.0 / 3.0;
    end
    ppm = int'($signed(setup[SETUP_PPM]));
    word_period_ps = real'(TICK_DIVIDE) * core_period_ps / (1.0 + real'(ppm) * 1.0e-6);
    $display("test %s: %0d ppm, word period %0.1f ps", test, ppm, word_period_ps);

    clocks_run = 1'b1;
    #100ns;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    lane_rst_n = 1'b1;

    wait (lane_up === 1'b1);
    case (test)
      "lane_desk_errors": desk_errors();
      "lane_skp_adds": skp_adds();
      "lane_scan_capture": scan_capture();
      default: fail($sformatf("unknown test %s", test));
    endcase

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", failures);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #40us;
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
