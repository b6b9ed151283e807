// Lane partition: one sensor lane from its PHY port to the result link
//
// The lane domain registers the PHY words, checks their CRC and writes them
// into the elastic buffer. The core side aligns them in the deskew buffer,
// parses the packets and reduces each spot to a phase and a coarse-time peak,
// which the result builder sends to the top on credits. Every output is driven
// by a register, and every core-domain input from the top is registered first.
module tofd_lane
  import tofd_pkg::*;
(
  // PHY port
  input  logic [31:0]             phy_data,
  input  logic [2:0]              phy_type,
  input  logic                    lane_rclk,
  input  logic                    lane_rst_n,

  // Result link
  output logic                    res_valid,
  input  logic                    res_credit,
  output logic [RES_W-1:0]        res_data,

  // Deskew handshake
  input  logic                    desk_tick,
  input  logic                    desk_pop,
  input  logic                    desk_hunt,
  output logic [DESK_LEVEL_W-1:0] desk_level,
  output logic                    desk_mark,
  output logic                    desk_error,
  output logic                    lane_up,

  // Register ring
  input  logic                    ring_in_valid,
  input  logic [RING_W-1:0]       ring_in_data,
  output logic                    ring_out_valid,
  output logic [RING_W-1:0]       ring_out_data,
  input  logic [2:0]              lane_id,

  // Clocks and resets
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    ring_clk,
  input  logic                    ring_rst_n,

  // Scan
  input  logic                    scan_clk,
  input  logic                    scan_mode,
  input  logic                    scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [LANE_SCAN_CHAINS-1:0] scan_out
);

  // Domain clocks and resets
  logic lane_clk;
  logic clk;
  logic ring_domain_clk;
  logic lane_domain_rst_n;
  logic rst_n;
  logic ring_domain_rst_n;

  clock_mux u_lane_clock_mux (
    .clk_func(lane_rclk),
    .clk_scan(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(lane_clk)
  );

  clock_mux u_core_clock_mux (
    .clk_func(core_clk),
    .clk_scan(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(clk)
  );

  clock_mux u_ring_clock_mux (
    .clk_func(ring_clk),
    .clk_scan(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(ring_domain_clk)
  );

  reset_sync u_lane_reset_sync (
    .clk(lane_clk),
    .rst_n_raw(lane_rst_n),
    .scan_mode(scan_mode),
    .rst_n(lane_domain_rst_n)
  );

  reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n_raw(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n(rst_n)
  );

  reset_sync u_ring_reset_sync (
    .clk(ring_domain_clk),
    .rst_n_raw(ring_rst_n),
    .scan_mode(scan_mode),
    .rst_n(ring_domain_rst_n)
  );

  // Lane-ready flag
  logic ready_lane;
  logic ready_write;
  logic ready_core;
  logic flush;

  lane_ready u_lane_ready (
    .lane_clk(lane_clk),
    .core_clk(clk),
    .lane_rst_n_raw(lane_rst_n),
    .core_rst_n_raw(core_rst_n),
    .lane_rst_n(lane_domain_rst_n),
    .ready_lane(ready_lane),
    .ready_write(ready_write),
    .ready_core(ready_core)
  );

  assign flush = !ready_core;

  // Lane domain: PHY registers, CRC check, elastic buffer write side
  logic [31:0] rx_data;
  logic [2:0]  rx_type;
  logic [31:0] checked_data;
  logic [2:0]  checked_type;
  logic        checked_good;
  logic [15:0] crc_errors;
  logic [15:0] skp_drops;
  logic [15:0] eb_overflows;
  logic        eb_overflow;
  logic [4:0]  eb_fill_min;
  logic [4:0]  eb_fill_max;

  phy_rx u_phy_rx (
    .clk(lane_clk),
    .phy_data(phy_data),
    .phy_type(phy_type),
    .rx_data(rx_data),
    .rx_type(rx_type)
  );

  crc_check u_crc_check (
    .clk(lane_clk),
    .rst_n(lane_domain_rst_n),
    .in_data(rx_data),
    .in_type(rx_type),
    .out_data(checked_data),
    .out_type(checked_type),
    .out_good(checked_good),
    .crc_errors(crc_errors)
  );

  // Deskew control and credits from the top, all one register deep
  logic tick;
  logic pop;
  logic hunt;
  logic credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick <= 1'b0;
      pop <= 1'b0;
      hunt <= 1'b0;
      credit <= 1'b0;
    end else begin
      tick <= desk_tick;
      pop <= desk_pop;
      hunt <= desk_hunt;
      credit <= res_credit;
    end
  end

  // Elastic and deskew buffers
  logic        eb_valid;
  logic [35:0] eb_word;
  logic [15:0] skp_adds;
  logic        eb_underflow;
  logic        aligned;
  logic        pop_valid;
  logic [35:0] pop_word;
  logic [DESK_LEVEL_W-1:0] desk_max_level;

  elastic_buffer u_elastic_buffer (
    .wr_clk(lane_clk),
    .wr_rst_n(lane_domain_rst_n),
    .wr_ready(ready_write),
    .scan_en(scan_en),
    .wr_data(checked_data),
    .wr_type(checked_type),
    .wr_good(checked_good),
    .skp_drops(skp_drops),
    .overflows(eb_overflows),
    .overflow(eb_overflow),
    .fill_min(eb_fill_min),
    .fill_max(eb_fill_max),
    .rd_clk(clk),
    .rd_rst_n(rst_n),
    .rd_ready(ready_core),
    .desk_tick(tick),
    .out_valid(eb_valid),
    .out_word(eb_word),
    .skp_adds(skp_adds),
    .underflow(eb_underflow)
  );

  deskew_buffer u_deskew_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .lane_ready(ready_core),
    .scan_en(scan_en),
    .push_valid(eb_valid),
    .push_word(eb_word),
    .desk_tick(tick),
    .desk_pop(pop),
    .desk_hunt(hunt),
    .desk_level(desk_level),
    .desk_mark(desk_mark),
    .desk_error(desk_error),
    .aligned(aligned),
    .pop_valid(pop_valid),
    .pop_word(pop_word),
    .max_level(desk_max_level)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_up <= 1'b0;
    end else begin
      lane_up <= ready_core;
    end
  end

  // Packet parser
  logic [HIST_ENGINES-1:0] spot_open;
  logic [HIST_ENGINES-1:0] accepting;
  logic                    mark;
  logic                    commit_open;
  logic                    commit_close;
  logic                    commit_taps;
  logic [SLOT_W-1:0]       commit_slot;
  logic [9:0]              commit_spot;
  logic                    taps_start;
  logic                    taps_valid;
  logic                    taps_second;
  logic [23:0]             taps_word;
  logic                    event_valid;
  logic [SLOT_W-1:0]       event_slot;
  logic [27:0]             event_word;
  logic                    format_error;

  packet_parser u_packet_parser (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .flush(flush),
    .pop_valid(pop_valid),
    .pop_word(pop_word),
    .spot_open(spot_open),
    .accepting(accepting),
    .mark(mark),
    .commit_open(commit_open),
    .commit_close(commit_close),
    .commit_taps(commit_taps),
    .commit_slot(commit_slot),
    .commit_spot(commit_spot),
    .taps_start(taps_start),
    .taps_valid(taps_valid),
    .taps_second(taps_second),
    .taps_word(taps_word),
    .event_valid(event_valid),
    .event_slot(event_slot),
    .event_word(event_word),
    .format_error(format_error)
  );

  // Phase unit
  logic [HIST_ENGINES-1:0]       phase_valid;
  logic [HIST_ENGINES-1:0][15:0] phase;
  logic [HIST_ENGINES-1:0][15:0] amplitude;

  phase_unit u_phase_unit (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .flush(flush),
    .taps_start(taps_start),
    .taps_valid(taps_valid),
    .taps_second(taps_second),
    .taps_word(taps_word),
    .taps_commit(commit_taps),
    .open_commit(commit_open),
    .commit_slot(commit_slot),
    .phase_valid(phase_valid),
    .phase(phase),
    .amplitude(amplitude)
  );

  // Histogram engines behind one shared event decoder
  logic [HIST_ENGINES-1:0]              apply;
  logic [BINS-1:0][2:0]                 hits;
  logic [HIST_ENGINES-1:0][9:0]         engine_spot;
  logic [HIST_ENGINES-1:0][5:0]         engine_peak;
  logic [HIST_ENGINES-1:0][BIN_W-1:0]   engine_minus;
  logic [HIST_ENGINES-1:0][BIN_W-1:0]   engine_count;
  logic [HIST_ENGINES-1:0][BIN_W-1:0]   engine_plus;
  logic [HIST_ENGINES-1:0]              busy_done;
  logic [HIST_ENGINES-1:0][4:0]         busy_cycles;
  logic                                 any_busy_done;
  logic [4:0]                           done_cycles;

  event_decode u_event_decode (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .flush(flush),
    .word_valid(event_valid),
    .events(event_word),
    .word_slot(event_slot),
    .apply(apply),
    .hits(hits)
  );

  for (genvar e = 0; e < HIST_ENGINES; e++) begin : g_engine
    hist_engine u_hist_engine (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .flush(flush),
      .open_commit(commit_open && commit_slot == SLOT_W'(e)),
      .open_spot(commit_spot),
      .close_commit(commit_close && commit_slot == SLOT_W'(e)),
      .apply(apply[e]),
      .hits(hits),
      .spot_open(spot_open[e]),
      .accepting(accepting[e]),
      .result_spot(engine_spot[e]),
      .result_peak(engine_peak[e]),
      .result_minus(engine_minus[e]),
      .result_count(engine_count[e]),
      .result_plus(engine_plus[e]),
      .busy_done(busy_done[e]),
      .busy_cycles(busy_cycles[e])
    );
  end

  // Engines finish at least six cycles apart, since their CLOSEs do
  always_comb begin
    any_busy_done = 1'b0;
    done_cycles = '0;
    for (int e = 0; e < HIST_ENGINES; e++) begin
      any_busy_done = any_busy_done | busy_done[e];
      done_cycles = done_cycles | (busy_cycles[e] & {5{busy_done[e]}});
    end
  end

  // Result builder
  logic [BIN_W-1:0] hist_min_count;
  logic             result_drop;

  result_builder u_result_builder (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .flush(flush),
    .mark(mark),
    .commit_close(commit_close),
    .commit_slot(commit_slot),
    .phase_valid(phase_valid),
    .phase(phase),
    .amplitude(amplitude),
    .engine_spot(engine_spot),
    .engine_peak(engine_peak),
    .engine_minus(engine_minus),
    .engine_count(engine_count),
    .engine_plus(engine_plus),
    .hist_min_count(hist_min_count),
    .credit(credit),
    .res_valid(res_valid),
    .res_data(res_data),
    .drop(result_drop)
  );

  // Register ring node and the lane's registers
  logic        core_reg_req;
  logic        core_reg_write;
  logic [9:0]  core_reg_offset;
  logic [31:0] core_reg_wdata;
  logic [31:0] core_reg_rdata;
  logic [9:0]  lane_reg_offset;
  logic [31:0] lane_reg_rdata;

  ring_node #(
    .HAS_LANE_DOMAIN(1'b1)
  ) u_ring_node (
    .ring_clk(ring_domain_clk),
    .ring_rst_n(ring_domain_rst_n),
    .node_id({1'b0, lane_id} + 4'd1),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .core_clk(clk),
    .core_rst_n(rst_n),
    .core_reg_req(core_reg_req),
    .core_reg_write(core_reg_write),
    .core_reg_offset(core_reg_offset),
    .core_reg_wdata(core_reg_wdata),
    .core_reg_rdata(core_reg_rdata),
    .lane_clk(lane_clk),
    .lane_rst_n(lane_domain_rst_n),
    .lane_ready(ready_lane),
    // The lane-domain registers are read-only
    /* verilator lint_off PINCONNECTEMPTY */
    .lane_reg_req(),
    .lane_reg_write(),
    .lane_reg_offset(lane_reg_offset),
    .lane_reg_wdata(),
    /* verilator lint_on PINCONNECTEMPTY */
    .lane_reg_rdata(lane_reg_rdata)
  );

  lane_regs_lane u_lane_regs_lane (
    .reg_offset(lane_reg_offset),
    .crc_errors(crc_errors),
    .skp_drops(skp_drops),
    .fill_min(eb_fill_min),
    .fill_max(eb_fill_max),
    .overflow(eb_overflow),
    .overflows(eb_overflows),
    .reg_rdata(lane_reg_rdata)
  );

  lane_regs_core u_lane_regs_core (
    .clk(clk),
    .rst_n(rst_n),
    .reg_req(core_reg_req),
    .reg_write(core_reg_write),
    .reg_offset(core_reg_offset),
    .reg_wdata(core_reg_wdata),
    .reg_rdata(core_reg_rdata),
    .lane_ready(ready_core),
    .aligned(aligned),
    .desk_error(desk_error),
    .eb_underflow(eb_underflow),
    .format_error(format_error),
    .result_drop(result_drop),
    .skp_adds(skp_adds),
    .busy_done(any_busy_done),
    .busy_cycles(done_cycles),
    .desk_max_level(desk_max_level),
    .hist_min_count(hist_min_count)
  );

  // Scan chains are stitched by the flow
  assign scan_out = '0;

endmodule
