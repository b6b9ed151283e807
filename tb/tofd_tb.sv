// Top-level self-checking testbench of tofd_top
module tofd_tb;
  import tofd_tb_pkg::*;

  // Design ports
  logic [255:0] phy_data;
  logic [23:0] phy_type;
  logic [7:0] lane_rclk;
  logic [7:0] lane_rst_n = '0;
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_req_valid;
  logic ring_req_ready;
  logic ring_req_write;
  logic [15:0] ring_req_addr;
  logic [31:0] ring_req_wdata;
  logic ring_rsp_valid;
  logic [31:0] ring_rsp_rdata;
  logic ring_rsp_error;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic m_axis_tlast;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [33:0] scan_in = '0;
  logic [33:0] scan_out;

  tofd_top dut (
    .phy_data(phy_data),
    .phy_type(phy_type),
    .lane_rclk(lane_rclk),
    .lane_rst_n(lane_rst_n),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_req_valid(ring_req_valid),
    .ring_req_ready(ring_req_ready),
    .ring_req_write(ring_req_write),
    .ring_req_addr(ring_req_addr),
    .ring_req_wdata(ring_req_wdata),
    .ring_rsp_valid(ring_rsp_valid),
    .ring_rsp_rdata(ring_rsp_rdata),
    .ring_rsp_error(ring_rsp_error),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Case files
  logic [31:0] setup [SETUP_WORDS];
  logic [95:0] events [MAX_EVENTS];
  logic [51:0] ring_setup [MAX_RING];
  logic [95:0] counts [LANES + 1];

  logic start = 1'b0;
  real core_period_ps;
  longint word_fs;
  int ppm;
  int flags;
  int ready_pct;
  int skew [LANES];
  int phase_ps [LANES];
  int stream_words;
  logic [7:0] clock_stop = '0;
  logic ready_hold = 1'b0;
  logic core_check = 1'b0;
  logic ring_check = 1'b0;
  longint core_cycle = 0;
  longint idle_from = -1;
  longint idle_until = -1;
  logic idle_expected;
  logic [31:0] kf_q_shadow = KF_Q_RESET;
  logic [31:0] cal_stage_shadow = '0;
  logic [9:0] hist_min_shadow [LANES];
  longint words_sent [LANES];

  // Lane PHYs
  for (genvar lane = 0; lane < LANES; lane++) begin : g_phy
    phy_lane u_phy (
      .start(start),
      .lane(lane),
      .period_fs(word_fs),
      .phase_ps(phase_ps[lane]),
      .skew(skew[lane]),
      .stop(clock_stop[lane]),
      .rclk(lane_rclk[lane]),
      .data(phy_data[32*lane+:32]),
      .word_type(phy_type[3*lane+:3])
    );

    initial words_sent[lane] = 0;

    always @(posedge lane_rclk[lane]) begin
      if (lane_rst_n[lane]) begin
        words_sent[lane] <= words_sent[lane] + 1;
      end
    end
  end

  ring_host u_ring (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .check_enable(ring_check),
    .req_valid(ring_req_valid),
    .req_ready(ring_req_ready),
    .req_write(ring_req_write),
    .req_addr(ring_req_addr),
    .req_wdata(ring_req_wdata),
    .rsp_valid(ring_rsp_valid),
    .rsp_rdata(ring_rsp_rdata),
    .rsp_error(ring_rsp_error)
  );

  axis_sink u_sink (
    .clk(core_clk),
    .start(start),
    .ready_pct(ready_pct),
    .hold(ready_hold),
    .idle_expected(idle_expected),
    .check_enable(core_check),
    .tdata(m_axis_tdata),
    .tvalid(m_axis_tvalid),
    .tlast(m_axis_tlast),
    .tready(m_axis_tready)
  );

  // Clocks
  initial begin
    longint edge_count;
    wait (start);
    edge_count = 0;
    forever begin
      edge_count++;
      #(real'(edge_count) * core_period_ps / 2.0 * 1ps - $realtime);
      core_clk = ~core_clk;
    end
  end

  initial begin
    wait (start);
    #1.333ns;
    forever begin
      ring_clk = 1'b1;
      #5ns;
      ring_clk = 1'b0;
      #5ns;
    end
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  assign idle_expected = core_cycle >= idle_from && core_cycle < idle_until;

  // Time of a transmitted word
  function automatic real word_time_ps(longint word, int offset_ps);
    return real'(word) * real'(word_fs) / 1000.0 + real'(offset_ps);
  endfunction

  task automatic wait_word(longint word, int offset_ps);
    real target;
    target = word_time_ps(word, offset_ps);
    if (target * 1ps > $realtime) begin
      #(target * 1ps - $realtime);
    end
  endtask

  // Register accesses
  task automatic ring_read(logic [15:0] addr, output logic [31:0] rdata, output logic error,
                           output int cycles, input string what);
    int status;
    u_ring.access(1'b0, addr, '0, rdata, error, status, cycles);
    if (status != RING_DONE) begin
      fail($sformatf("%s: read of %04h got no response", what, addr));
      error = 1'b1;
    end
  endtask

  task automatic ring_expect(logic [15:0] addr, logic [31:0] value, logic [31:0] mask,
                             string what);
    logic [31:0] rdata;
    logic error;
    int cycles;
    ring_read(addr, rdata, error, cycles, what);
    if (error) begin
      fail($sformatf("%s: read of %04h answered with an error", what, addr));
    end else if ((rdata & mask) !== (value & mask)) begin
      fail($sformatf("%s: read of %04h gave %08h, expected %08h (mask %08h)", what, addr, rdata,
                     value, mask));
    end
  endtask

  task automatic ring_expect_error(logic [15:0] addr, string what, output int cycles);
    logic [31:0] rdata;
    logic error;
    ring_read(addr, rdata, error, cycles, what);
    if (!error) begin
      fail($sformatf("%s: read of %04h gave %08h, expected an error", what, addr, rdata));
    end else if (rdata !== '0) begin
      fail($sformatf("%s: error response to %04h carries data %08h", what, addr, rdata));
    end
  endtask

  task automatic ring_either(logic [15:0] addr, logic [31:0] value, string what);
    logic [31:0] rdata;
    logic error;
    int cycles;
    ring_read(addr, rdata, error, cycles, what);
    if (!error && rdata !== value) begin
      fail($sformatf("%s: read of %04h gave %08h, expected %08h or an error", what, addr, rdata,
                     value));
    end
  endtask

  task automatic ring_value(logic [15:0] addr, output logic [31:0] rdata, input string what);
    logic error;
    int cycles;
    ring_read(addr, rdata, error, cycles, what);
    if (error) begin
      fail($sformatf("%s: read of %04h answered with an error", what, addr));
      rdata = '0;
    end
  endtask

  task automatic ring_write(logic [15:0] addr, logic [31:0] data, string what);
    logic [31:0] rdata;
    logic error;
    int status;
    int cycles;
    u_ring.access(1'b1, addr, data, rdata, error, status, cycles);
    if (status != RING_DONE || error) begin
      fail($sformatf("%s: write of %08h to %04h failed (status %0d error %0b)", what, data, addr,
                     status, error));
    end
    if (addr == top_register(KF_Q)) begin
      kf_q_shadow = data;
    end
    if (addr == top_register(CAL_STAGE)) begin
      cal_stage_shadow = data;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (addr == lane_register(lane, DOMAIN_CORE, HIST_MIN_COUNT)) begin
        hist_min_shadow[lane] = data[9:0];
      end
    end
  endtask

  task automatic ring_error_any(logic [15:0] addr, string what);
    int cycles;
    ring_expect_error(addr, what, cycles);
  endtask

  // A write that may be refused; an error response must carry no data
  task automatic ring_write_either(logic [15:0] addr, logic [31:0] data, string what,
                                   output logic accepted);
    logic [31:0] rdata;
    logic error;
    int status;
    int cycles;
    u_ring.access(1'b1, addr, data, rdata, error, status, cycles);
    accepted = 1'b0;
    if (status != RING_DONE) begin
      fail($sformatf("%s: write to %04h got no response", what, addr));
    end else if (rdata !== '0) begin
      fail($sformatf("%s: write to %04h answered with data %08h", what, addr, rdata));
    end else begin
      accepted = !error;
    end
  endtask

  task automatic ring_write_refused(logic [15:0] addr, logic [31:0] data, string what);
    logic accepted;
    ring_write_either(addr, data, what, accepted);
    if (accepted) begin
      fail($sformatf("%s: write to %04h accepted, expected an error", what, addr));
    end
  endtask

  // Register map, before the set-up and then during traffic
  task automatic register_map_before();
    ring_expect(top_register(TOP_CONTROL), 32'd0, '1, "TOP_CONTROL reset");
    ring_expect(top_register(CAL_STAGE), 32'd0, '1, "CAL_STAGE reset");
  endtask

  task automatic register_map_during();
    ring_expect(top_register(KF_Q), KF_Q_RESET, '1, "KF_Q reset");
    ring_expect(top_register(KF_R), KF_R_RESET, '1, "KF_R reset");
    ring_expect(top_register(DESK_ERRORS), 32'd0, '1, "DESK_ERRORS");
    ring_expect(top_register(10'h020), 32'd0, '1, "top unlisted offset");
    ring_write(top_register(TOP_STATUS), 32'h0000_0000, "write to read-only TOP_STATUS");
    ring_expect(top_register(TOP_STATUS), 32'h0000_03FF, 32'h0000_03FF, "TOP_STATUS after a write");
    ring_write(top_register(CAL_STAGE), 32'hA5C3_5A3C, "CAL_STAGE write");
    ring_expect(top_register(CAL_STAGE), 32'hA5C3_5A3C, '1, "CAL_STAGE read back");
    ring_error_any({4'd0, 2'd0, 10'h004}, "top domain 0");
    ring_error_any({4'd0, 2'd3, 10'h004}, "top domain 3");
    ring_error_any({4'd0, 2'd2, 10'h000}, "top domain 2");
    ring_write(lane_register(0, DOMAIN_CORE, FORMAT_ERRORS), 32'h55, "write to FORMAT_ERRORS");
    ring_expect(lane_register(0, DOMAIN_CORE, FORMAT_ERRORS), 32'd0, '1, "FORMAT_ERRORS after a write");
    ring_expect(lane_register(0, DOMAIN_CORE, 10'h01C), 32'd0, '1, "lane core unlisted offset");
    ring_expect(lane_register(0, DOMAIN_LANE, CRC_ERRORS), 32'd0, '1, "CRC_ERRORS");
    ring_expect(lane_register(0, DOMAIN_LANE, 10'h010), 32'd0, '1, "lane unlisted offset");
    ring_expect(lane_register(7, DOMAIN_CORE, HIST_MIN_COUNT), 32'd1, '1, "HIST_MIN_COUNT reset");
    ring_write(lane_register(7, DOMAIN_CORE, HIST_MIN_COUNT), 32'hFFFF_FFFF, "HIST_MIN_COUNT write");
    ring_expect(lane_register(7, DOMAIN_CORE, HIST_MIN_COUNT), 32'h0000_03FF, '1,
                "HIST_MIN_COUNT holds bits 9:0");
    ring_write(lane_register(7, DOMAIN_CORE, HIST_MIN_COUNT), 32'd1, "HIST_MIN_COUNT restore");
    ring_error_any(lane_register(0, 3, 10'h000), "lane domain 3");
  endtask

  // Actions
  task automatic lane_reset(int lane, int duration_ps);
    lane_rst_n[lane] = 1'b0;
    #(real'(duration_ps) * 1ps);
    lane_rst_n[lane] = 1'b1;
    ring_either(lane_register(lane, DOMAIN_LANE, CRC_ERRORS), 32'd0,
                $sformatf("first access after lane %0d reset", lane));
  endtask

  task automatic core_reset_pulse(int duration_ps, logic all);
    core_rst_n = 1'b0;
    if (all) begin
      lane_rst_n = '0;
      ring_rst_n = 1'b0;
    end
    idle_from = core_cycle + 4;
    idle_until = 64'h7FFF_FFFF_FFFF_FFFF;
    if (!all && duration_ps >= 400_000) begin
      fork
        begin
          #150ns;
          ring_write_refused(top_register(CAL_STAGE), {16'hD0D0, 16'(core_cycle)},
                             "write during core reset");
        end
      join_none
    end
    #(real'(duration_ps) * 1ps);
    core_rst_n = 1'b1;
    if (all) begin
      lane_rst_n = '1;
      ring_rst_n = 1'b1;
    end
    idle_until = core_cycle + 256;
    kf_q_shadow = KF_Q_RESET;
    cal_stage_shadow = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      hist_min_shadow[lane] = 10'd1;
    end
  endtask

  task automatic core_reset(int duration_ps, logic all);
    logic [31:0] marker;
    logic accepted;
    core_reset_pulse(duration_ps, all);

    // The write may be refused while the node still sees the reset, but it
    // must then have no effect, and neither may the write during the reset.
    marker = {16'hC0DE, 16'(core_cycle)};
    ring_write_either(top_register(CAL_STAGE), marker, "first access after core reset", accepted);
    if (accepted) begin
      cal_stage_shadow = marker;
    end
    ring_expect(top_register(CAL_STAGE), cal_stage_shadow, '1,
                "CAL_STAGE written during and right after core reset");
  endtask

  // A core reset while a read crosses into a lane's core domain; the read
  // may take effect, but its response must carry an error
  task automatic crossing_reset(int lane, int duration_ps);
    logic [15:0] addr;
    addr = lane_register(lane, DOMAIN_CORE, HIST_MIN_COUNT);
    fork
      begin
        logic [31:0] rdata;
        logic error;
        int status;
        int cycles;
        u_ring.access(1'b0, addr, '0, rdata, error, status, cycles);
        if (status != RING_DONE || !error) begin
          fail($sformatf("lane %0d read crossing into a core reset: status %0d error %0b", lane,
                         status, error));
        end
      end
      begin
        @(posedge ring_clk iff (ring_req_valid === 1'b1 && ring_req_ready === 1'b1
                                && ring_req_addr == addr));
        #(real'((CROSSING_CYCLES + 2 * lane) * RING_PERIOD_PS + CROSSING_DELAY_PS) * 1ps);
        core_reset_pulse(duration_ps, 1'b0);
      end
    join
  endtask

  task automatic ring_reset(int duration_ps);
    ring_rst_n = 1'b0;
    #(real'(duration_ps) * 1ps);
    ring_rst_n = 1'b1;
    ring_expect(top_register(KF_Q), kf_q_shadow, '1, "first access after ring reset");
  endtask

  // A write lost in a ring reset, before it reaches its node
  task automatic ring_in_flight(int duration_ps, int lead_cycles, logic [15:0] addr,
                                logic [31:0] data);
    fork
      begin
        logic [31:0] rdata;
        logic error;
        int status;
        int cycles;
        u_ring.access(1'b1, addr, data, rdata, error, status, cycles);
        if (status != RING_LOST) begin
          fail($sformatf("ring: write to %04h answered although a ring reset came first", addr));
        end
      end
      begin
        repeat (lead_cycles) @(posedge ring_clk);
        ring_rst_n = 1'b0;
        #(real'(duration_ps) * 1ps);
        ring_rst_n = 1'b1;
      end
    join
  endtask

  task automatic ready_hold_for(int cycles);
    ready_hold = 1'b1;
    repeat (cycles) @(posedge core_clk);
    ready_hold = 1'b0;
  endtask

  // A lane domain that is not ready refuses at once, without the timeout
  task automatic down_read(int lane);
    int cycles;
    ring_expect_error(lane_register(lane, DOMAIN_LANE, SKP_DROPS),
                      $sformatf("lane %0d not ready", lane), cycles);
    $display("ring: lane %0d not ready, lane-domain access refused after %0d cycles", lane, cycles);
    if (cycles > REFUSE_LIMIT) begin
      fail($sformatf("ring: lane %0d not ready, refused only after %0d cycles", lane, cycles));
    end
  endtask

  task automatic stalled_read(int lane);
    int cycles;
    ring_expect_error(lane_register(lane, DOMAIN_LANE, CRC_ERRORS),
                      $sformatf("lane %0d with its clock stopped", lane), cycles);
    $display("ring: lane %0d stopped, first lane-domain access answered with an error after %0d cycles",
             lane, cycles);
    ring_write_refused(lane_register(lane, DOMAIN_LANE, CRC_ERRORS), 32'h1,
                       $sformatf("write to lane %0d with its clock stopped", lane));
    ring_expect(top_register(KF_Q), kf_q_shadow, '1, "access after the stalled lane");
    ring_expect(lane_register(lane, DOMAIN_CORE, HIST_MIN_COUNT), 32'(hist_min_shadow[lane]), '1,
                "second access after the stalled lane");
  endtask

  // HIST_MIN_COUNT written back with its own value, which no result may notice
  task automatic min_rewrite(int lane, int times);
    logic [31:0] value;
    repeat (times) begin
      ring_value(lane_register(lane, DOMAIN_CORE, HIST_MIN_COUNT), value, "HIST_MIN_COUNT");
      if (value !== 32'(hist_min_shadow[lane])) begin
        fail($sformatf("lane %0d HIST_MIN_COUNT %0d, expected %0d", lane, value,
                       hist_min_shadow[lane]));
      end
      ring_write(lane_register(lane, DOMAIN_CORE, HIST_MIN_COUNT), value,
                 "HIST_MIN_COUNT written with its own value");
    end
  endtask

  // Exactly one SKP per group is added while the read fill stays below the band
  task automatic adds_read(int lane, int expected);
    logic [31:0] value;
    ring_value(lane_register(lane, DOMAIN_CORE, SKP_ADDS), value, "SKP_ADDS");
    if (value !== 32'(expected)) begin
      fail($sformatf("lane %0d SKP_ADDS %0d, expected %0d", lane, value, expected));
    end
  endtask

  task automatic run_event(logic [95:0] entry);
    int action;
    int lane;
    int duration;
    action = int'(entry[47:40]);
    lane = int'(entry[39:32]);
    duration = int'(entry[31:0]);
    case (action)
      ACTION_LANE_RESET: lane_reset(lane, duration);
      ACTION_CORE_RESET: core_reset(duration, 1'b0);
      ACTION_ALL_RESETS: core_reset(duration, 1'b1);
      ACTION_CROSSING_RESET: crossing_reset(lane, duration);
      ACTION_RING_RESET: ring_reset(duration);
      ACTION_CLOCK_STOP: begin
        clock_stop[lane] = 1'b1;
        #(real'(duration) * 1ps);
        clock_stop[lane] = 1'b0;
      end
      ACTION_STOP_RESET: begin
        clock_stop[lane] = 1'b1;
        lane_rst_n[lane] = 1'b0;
        #(real'(duration) * 1ps);
        lane_rst_n[lane] = 1'b1;
        clock_stop[lane] = 1'b0;
      end
      ACTION_READY_HOLD: ready_hold_for(duration);
      ACTION_STALLED_READ: stalled_read(lane);
      ACTION_DOWN_READ: down_read(lane);
      ACTION_MIN_REWRITE: min_rewrite(lane, duration);
      ACTION_ADDS_READ: adds_read(lane, duration);
      default: fail($sformatf("unknown action %0d in events.hex", action));
    endcase
  endtask

  // Final register checks, while the last results drain
  task automatic final_checks();
    logic [31:0] value;
    int lowest_accept;
    int highest_busy;
    int total_adds;
    int total_drops;
    logic [31:0] eb_status [LANES];
    logic [31:0] adds [LANES];
    logic [31:0] drops [LANES];
    logic [31:0] level [LANES];
    logic [31:0] status [LANES];
    lowest_accept = 100;
    highest_busy = 0;
    total_adds = 0;
    total_drops = 0;

    ring_value(top_register(DESK_ERRORS), value, "DESK_ERRORS");
    if (value[15:0] < counts[LANES][63:48] || value[15:0] > counts[LANES][47:32]) begin
      fail($sformatf("DESK_ERRORS %0d outside %0d to %0d", value[15:0], counts[LANES][63:48],
                     counts[LANES][47:32]));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (counts[LANES][8 + lane]) begin
        ring_value(lane_register(lane, DOMAIN_CORE, DESK_MAX_LEVEL), value, "DESK_MAX_LEVEL");
        if (value[5:0] < DESK_DEPTH - 4 || value[5:0] >= DESK_DEPTH) begin
          fail($sformatf("lane %0d deskew level reached %0d, expected %0d to %0d", lane,
                         value[5:0], DESK_DEPTH - 4, DESK_DEPTH - 1));
        end
      end
    end
    ring_value(top_register(TOP_STATUS), value, "TOP_STATUS");
    if ((value[7:0] & counts[LANES][31:24]) !== counts[LANES][23:16] || !value[8] || !value[9]) begin
      fail($sformatf("TOP_STATUS %08h: up set %02h (mask %02h, expected %02h), sweep done %0b, running %0b",
                     value, value[7:0], counts[LANES][31:24], counts[LANES][23:16], value[8],
                     value[9]));
    end

    for (int lane = 0; lane < LANES; lane++) begin
      // Error counters, for the lanes that carry injected errors
      if ((flags & FLAG_COUNTERS) && counts[lane][95:80] != 0) begin
        ring_value(lane_register(lane, DOMAIN_LANE, CRC_ERRORS), value, "CRC_ERRORS");
        if (value[15:0] < counts[lane][79:64] || value[15:0] > counts[lane][63:48]) begin
          fail($sformatf("lane %0d CRC_ERRORS %0d, expected %0d to %0d", lane, value[15:0],
                         counts[lane][79:64], counts[lane][63:48]));
        end
        ring_value(lane_register(lane, DOMAIN_CORE, FORMAT_ERRORS), value, "FORMAT_ERRORS");
        if (value[15:0] < counts[lane][47:32] || value[15:0] > counts[lane][31:16]) begin
          fail($sformatf("lane %0d FORMAT_ERRORS %0d, expected %0d to %0d", lane, value[15:0],
                         counts[lane][47:32], counts[lane][31:16]));
        end
      end

      if (flags & FLAG_WORKLOAD) begin
        ring_value(lane_register(lane, DOMAIN_LANE, EB_OVERFLOWS), value, "EB_OVERFLOWS");
        if (value != 0) begin
          fail($sformatf("lane %0d lost %0d words to a full elastic buffer", lane, value));
        end
        if (words_sent[lane] > 0) begin
          int accept;
          accept = int'((words_sent[lane] - longint'(value[15:0])) * 100 / words_sent[lane]);
          if (accept < lowest_accept) begin
            lowest_accept = accept;
          end
        end
        ring_value(lane_register(lane, DOMAIN_CORE, HIST_BUSY_MAX), value, "HIST_BUSY_MAX");
        if (int'(value[4:0]) > highest_busy) begin
          highest_busy = int'(value[4:0]);
        end
        if ((flags & FLAG_HIST_BUSY) && value[4:0] > HIST_FREE_LIMIT) begin
          fail($sformatf("lane %0d engine busy for %0d cycles after CLOSE", lane, value[4:0]));
        end
      end

      if (flags & FLAG_ELASTIC) begin
        ring_value(lane_register(lane, DOMAIN_LANE, EB_STATUS), eb_status[lane], "EB_STATUS");
        ring_value(lane_register(lane, DOMAIN_LANE, SKP_DROPS), drops[lane], "SKP_DROPS");
        ring_value(lane_register(lane, DOMAIN_CORE, DESK_MAX_LEVEL), level[lane], "DESK_MAX_LEVEL");
        ring_value(lane_register(lane, DOMAIN_CORE, LANE_STATUS), status[lane], "LANE_STATUS");
        if (eb_status[lane][10]) begin
          fail($sformatf("lane %0d elastic buffer overflowed", lane));
        end
        if (status[lane][3]) begin
          fail($sformatf("lane %0d elastic buffer ran empty", lane));
        end
        if (eb_status[lane][4:0] < EB_FILL_LOW || eb_status[lane][4:0] > eb_status[lane][9:5]
            || eb_status[lane][9:5] > EB_DEPTH) begin
          fail($sformatf("lane %0d elastic buffer fill range %0d to %0d: near empty or tracked early",
                         lane, eb_status[lane][4:0], eb_status[lane][9:5]));
        end
        if (level[lane][5:0] >= DESK_DEPTH) begin
          fail($sformatf("lane %0d deskew level reached %0d", lane, level[lane][5:0]));
        end
      end
    end

    // Sticky status, then SKP adds, which come late at -300 ppm
    if (flags & FLAG_LANE_STATUS) begin
      for (int lane = 0; lane < LANES; lane++) begin
        ring_value(lane_register(lane, DOMAIN_CORE, LANE_STATUS), value, "LANE_STATUS");
        if ((value[7:0] & counts[lane][15:8]) !== counts[lane][7:0]) begin
          fail($sformatf("lane %0d LANE_STATUS %02h (mask %02h, expected %02h)", lane, value[7:0],
                         counts[lane][15:8], counts[lane][7:0]));
        end
      end
    end

    // The lanes that must show an add are read last, and not before the case's word
    if (flags & FLAG_ELASTIC) begin
      for (int lane = LANES - 1; lane >= 0; lane--) begin
        if (setup[SETUP_ADDS_LANES][lane]) begin
          wait_word(longint'(setup[SETUP_ADDS_WORD]), 0);
        end
        ring_value(lane_register(lane, DOMAIN_CORE, SKP_ADDS), adds[lane], "SKP_ADDS");
        total_adds += int'(adds[lane][15:0]);
        total_drops += int'(drops[lane][15:0]);
        if (setup[SETUP_ADDS_LANES][lane] && adds[lane][15:0] == 0) begin
          fail($sformatf("%0d ppm: lane %0d made no SKP add", ppm, lane));
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        $display("lane %0d skew %0d phase %0d ps: elastic fill %0d to %0d, overflow %0b, underflow %0b, SKP adds %0d drops %0d, deskew level up to %0d",
                 lane, skew[lane], phase_ps[lane], eb_status[lane][4:0], eb_status[lane][9:5],
                 eb_status[lane][10], status[lane][3], adds[lane][15:0], drops[lane][15:0],
                 level[lane][5:0]);
      end
    end

    if (flags & FLAG_SKP_ADDS) begin
      if (total_adds == 0 || total_drops != 0) begin
        fail($sformatf("%0d ppm: %0d SKP adds and %0d drops over the lanes", ppm, total_adds,
                       total_drops));
      end
    end
    if (flags & FLAG_SKP_DROPS) begin
      if (total_adds != 0) begin
        fail($sformatf("%0d ppm: %0d SKP adds over the lanes", ppm, total_adds));
      end
    end
    if (flags & FLAG_WORKLOAD) begin
      $display("FIGURE lane_accept_pct %0d", lowest_accept);
      $display("FIGURE hist_free_cycles %0d", highest_busy);

      // Window of the traffic, for a power run that leaves out the register reads
      $display("FIGURE traffic_from_ns %0d",
               longint'(word_time_ps(longint'(setup[SETUP_FIRST_MARK]), 0) / 1000.0));
      $display("FIGURE traffic_to_ns %0d",
               longint'(word_time_ps(longint'(setup[SETUP_LAST_MARK]) + 60, 0) / 1000.0));
    end
  endtask

  // Case set-up
  initial begin
    real period_ns;

    for (int i = 0; i < SETUP_WORDS; i++) begin
      setup[i] = '0;
    end
    for (int i = 0; i < MAX_EVENTS; i++) begin
      events[i] = '1;
    end
    for (int i = 0; i < MAX_RING; i++) begin
      ring_setup[i] = '1;
    end
    $readmemh(case_file("setup.hex"), setup);
    $readmemh(case_file("events.hex"), events);
    $readmemh(case_file("ring.hex"), ring_setup);
    $readmemh(case_file("counts.hex"), counts);

    // A 0.667 ns request keeps the core at 666.667 ps, so that desk_tick is 250 MHz
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.667;
    end
    core_period_ps = period_ns * 1000.0;
    if (period_ns > 0.6665 && period_ns < 0.6675) begin
      core_period_ps = 2000.0 / 3.0;
    end
    ppm = int'($signed(setup[SETUP_PPM]));
    flags = int'(setup[SETUP_FLAGS]);
    ready_pct = int'(setup[SETUP_READY]);
    word_fs = longint'(6.0 * core_period_ps * 1000.0 / (1.0 + real'(ppm) * 1.0e-6));
    for (int lane = 0; lane < LANES; lane++) begin
      skew[lane] = int'(setup[SETUP_SKEW+lane]);
      phase_ps[lane] = int'(setup[SETUP_PHASE+lane]);
      hist_min_shadow[lane] = 10'd1;
    end
    void'($urandom(setup[SETUP_SEED]));
    $display("test %s: %0d ppm, word period %0d fs, core period %0.3f ps, ready %0d%%",
             test_name(), ppm, word_fs, core_period_ps, ready_pct);
    if (setup[SETUP_BEATS] == 0) begin
      fail("case files missing or empty");
    end
    start = 1'b1;
  end

  // Resets at start
  for (genvar lane = 0; lane < LANES; lane++) begin : g_release
    initial begin
      wait (start);
      #(real'(setup[SETUP_LANE_RELEASE+lane]) * 1ps);
      lane_rst_n[lane] = 1'b1;
    end
  end

  initial begin
    wait (start);
    #20ns;
    core_check = 1'b1;
  end

  initial begin
    wait (start);
    #(real'(setup[SETUP_CORE_RELEASE]) * 1ps);
    core_rst_n = 1'b1;
  end

  initial begin
    wait (start);
    #60ns;
    ring_check = 1'b1;
  end

  // Main sequence
  initial begin
    longint end_word;
    realtime drain_end;
    wait (start);
    #(real'(setup[SETUP_RING_RELEASE]) * 1ps);
    ring_rst_n = 1'b1;
    #(real'(setup[SETUP_CORE_RELEASE] - setup[SETUP_RING_RELEASE]) * 1ps);
    #200ns;

    if (flags & FLAG_REGISTER_MAP) begin
      register_map_before();
    end
    for (int i = 0; i < MAX_RING && ring_setup[i][51:48] != 4'hF; i++) begin
      if (ring_setup[i][48]) begin
        ring_write(ring_setup[i][47:32], ring_setup[i][31:0], "set-up write");
      end else begin
        ring_expect(ring_setup[i][47:32], ring_setup[i][31:0], '1, "set-up read");
      end
    end
    if ($realtime > word_time_ps(longint'(setup[SETUP_DEADLINE]), 0) * 1ps) begin
      fail($sformatf("register set-up ran until %0t, past the first CLOSE", $time));
    end

    if (flags & FLAG_REGISTER_MAP) begin
      wait_word(longint'(setup[SETUP_FIRST_MARK]), 0);
      register_map_during();
    end

    // Ring resets in mid-traffic, two of them with a write in flight
    if (flags & FLAG_RING_RESETS) begin
      wait_word(longint'(setup[SETUP_FIRST_MARK]), 0);
      ring_in_flight(200_000, 6, top_register(CAL_STAGE), 32'h1057_1057);
      ring_write(top_register(CAL_STAGE), 32'h0F1E_2D3C, "first access after ring reset, a write");
      ring_expect(top_register(CAL_STAGE), 32'h0F1E_2D3C, '1, "write right after ring reset read back");

      // The reset takes hold while the write's header is in lane 3 or 4, ten
      // ring cycles short of the last lane's node
      ring_in_flight(200_000, 11, lane_register(LANES - 1, DOMAIN_CORE, HIST_MIN_COUNT),
                     32'h0000_02A5);
      ring_expect(lane_register(LANES - 1, DOMAIN_CORE, HIST_MIN_COUNT),
                  32'(hist_min_shadow[LANES-1]), '1, "lane write lost in a ring reset");
      ring_reset(500_000);
      if ($realtime > word_time_ps(longint'(setup[SETUP_LAST_MARK]), 0) * 1ps) begin
        fail("ring resets came after the traffic had ended");
      end
    end

    // Register checks from the case's check word, then the drain
    wait_word(longint'(setup[SETUP_CHECK_WORD]), 0);
    final_checks();
    stream_words = g_phy[0].u_phy.count;
    end_word = longint'(stream_words) + 32;
    wait_word(end_word, 0);
    drain_end = $realtime + 20us;
    while (!u_sink.complete() && $realtime < drain_end) begin
      @(posedge core_clk);
    end
    if (!u_sink.complete()) begin
      u_sink.report_missing();
    end
    if (flags & FLAG_RESULT_COUNT) begin
      ring_expect(top_register(RESULT_COUNT), counts[LANES][95:64], '1, "RESULT_COUNT");
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", failures);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Events
  initial begin
    wait (start);
    #1ps;
    for (int i = 0; i < MAX_EVENTS && events[i][95:64] != '1; i++) begin
      automatic logic [95:0] entry = events[i];
      wait_word(longint'(entry[95:64]), int'(entry[63:48]));
      fork
        run_event(entry);
      join_none
    end
  end

  // Watchdog
  initial begin
    wait (start);
    #2ns;
    #(word_time_ps(longint'(g_phy[0].u_phy.count) + 4000, 0) * 1ps + 60us);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
