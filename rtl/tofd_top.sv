// Depth decoder top
//
// Eight lane partitions sit along the south edge and deliver their results on
// credits to receive FIFOs at their north edges. desk_ctrl keeps the lanes
// aligned, the merge joins their results frame by frame, and the calibration
// lookup, wrap selection and tracker turn each result into one AXI4-Stream
// beat. The ring master carries SoC register accesses through node 0 here
// and on through the lanes.
module tofd_top
  import tofd_pkg::*;
(
  input  logic [255:0] phy_data,
  input  logic [23:0]  phy_type,
  input  logic [7:0]   lane_rclk,
  input  logic [7:0]   lane_rst_n,

  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         ring_req_valid,
  output logic         ring_req_ready,
  input  logic         ring_req_write,
  input  logic [15:0]  ring_req_addr,
  input  logic [31:0]  ring_req_wdata,
  output logic         ring_rsp_valid,
  output logic [31:0]  ring_rsp_rdata,
  output logic         ring_rsp_error,

  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,

  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [36:0]  scan_in,
  output logic [36:0]  scan_out
);

  // Clocks and resets of the top's own logic
  logic core_clock;
  logic ring_clock;
  logic core_reset_n;
  logic ring_reset_n;

  clock_mux u_core_mux (
    .clk_func(core_clk),
    .clk_scan(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(core_clock)
  );

  clock_mux u_ring_mux (
    .clk_func(ring_clk),
    .clk_scan(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(ring_clock)
  );

  reset_sync u_core_reset (
    .clk(core_clock),
    .rst_n_raw(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n(core_reset_n)
  );

  reset_sync u_ring_reset (
    .clk(ring_clock),
    .rst_n_raw(ring_rst_n),
    .scan_mode(scan_mode),
    .rst_n(ring_reset_n)
  );

  // Lane links
  logic [LANES-1:0]                   lane_res_valid;
  logic [LANES-1:0][RES_W-1:0]        lane_res_data;
  logic [LANES-1:0]                   lane_res_credit;
  logic [LANES-1:0]                   desk_tick;
  logic [LANES-1:0]                   desk_pop;
  logic [LANES-1:0]                   desk_hunt;
  logic [LANES-1:0][DESK_LEVEL_W-1:0] desk_level;
  logic [LANES-1:0]                   desk_mark;
  logic [LANES-1:0]                   desk_error;
  logic [LANES-1:0]                   lane_up;

  // Ring
  logic                       master_ring_valid;
  logic [RING_W-1:0]          master_ring_data;
  logic                       top_ring_valid;
  logic [RING_W-1:0]          top_ring_data;
  logic [LANES-1:0]           lane_ring_valid;
  logic [LANES-1:0][RING_W-1:0] lane_ring_data;

  // Lane partitions
  // Each lane takes the raw clocks and resets and muxes and synchronizes
  // them itself. A lane's ring output feeds the next lane directly, since
  // both ends are flops and the ring clock has a 10 ns period.
  tofd_lane u_lane0 (
    .phy_data(phy_data[31:0]),
    .phy_type(phy_type[2:0]),
    .lane_rclk(lane_rclk[0]),
    .lane_rst_n(lane_rst_n[0]),
    .res_valid(lane_res_valid[0]),
    .res_credit(lane_res_credit[0]),
    .res_data(lane_res_data[0]),
    .desk_tick(desk_tick[0]),
    .desk_pop(desk_pop[0]),
    .desk_hunt(desk_hunt[0]),
    .desk_level(desk_level[0]),
    .desk_mark(desk_mark[0]),
    .desk_error(desk_error[0]),
    .lane_up(lane_up[0]),
    .ring_in_valid(top_ring_valid),
    .ring_in_data(top_ring_data),
    .ring_out_valid(lane_ring_valid[0]),
    .ring_out_data(lane_ring_data[0]),
    .lane_id(3'd0),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[5:2]),
    .scan_out(scan_out[5:2])
  );

  tofd_lane u_lane1 (
    .phy_data(phy_data[63:32]),
    .phy_type(phy_type[5:3]),
    .lane_rclk(lane_rclk[1]),
    .lane_rst_n(lane_rst_n[1]),
    .res_valid(lane_res_valid[1]),
    .res_credit(lane_res_credit[1]),
    .res_data(lane_res_data[1]),
    .desk_tick(desk_tick[1]),
    .desk_pop(desk_pop[1]),
    .desk_hunt(desk_hunt[1]),
    .desk_level(desk_level[1]),
    .desk_mark(desk_mark[1]),
    .desk_error(desk_error[1]),
    .lane_up(lane_up[1]),
    .ring_in_valid(lane_ring_valid[0]),
    .ring_in_data(lane_ring_data[0]),
    .ring_out_valid(lane_ring_valid[1]),
    .ring_out_data(lane_ring_data[1]),
    .lane_id(3'd1),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[9:6]),
    .scan_out(scan_out[9:6])
  );

  tofd_lane u_lane2 (
    .phy_data(phy_data[95:64]),
    .phy_type(phy_type[8:6]),
    .lane_rclk(lane_rclk[2]),
    .lane_rst_n(lane_rst_n[2]),
    .res_valid(lane_res_valid[2]),
    .res_credit(lane_res_credit[2]),
    .res_data(lane_res_data[2]),
    .desk_tick(desk_tick[2]),
    .desk_pop(desk_pop[2]),
    .desk_hunt(desk_hunt[2]),
    .desk_level(desk_level[2]),
    .desk_mark(desk_mark[2]),
    .desk_error(desk_error[2]),
    .lane_up(lane_up[2]),
    .ring_in_valid(lane_ring_valid[1]),
    .ring_in_data(lane_ring_data[1]),
    .ring_out_valid(lane_ring_valid[2]),
    .ring_out_data(lane_ring_data[2]),
    .lane_id(3'd2),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[13:10]),
    .scan_out(scan_out[13:10])
  );

  tofd_lane u_lane3 (
    .phy_data(phy_data[127:96]),
    .phy_type(phy_type[11:9]),
    .lane_rclk(lane_rclk[3]),
    .lane_rst_n(lane_rst_n[3]),
    .res_valid(lane_res_valid[3]),
    .res_credit(lane_res_credit[3]),
    .res_data(lane_res_data[3]),
    .desk_tick(desk_tick[3]),
    .desk_pop(desk_pop[3]),
    .desk_hunt(desk_hunt[3]),
    .desk_level(desk_level[3]),
    .desk_mark(desk_mark[3]),
    .desk_error(desk_error[3]),
    .lane_up(lane_up[3]),
    .ring_in_valid(lane_ring_valid[2]),
    .ring_in_data(lane_ring_data[2]),
    .ring_out_valid(lane_ring_valid[3]),
    .ring_out_data(lane_ring_data[3]),
    .lane_id(3'd3),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[17:14]),
    .scan_out(scan_out[17:14])
  );

  tofd_lane u_lane4 (
    .phy_data(phy_data[159:128]),
    .phy_type(phy_type[14:12]),
    .lane_rclk(lane_rclk[4]),
    .lane_rst_n(lane_rst_n[4]),
    .res_valid(lane_res_valid[4]),
    .res_credit(lane_res_credit[4]),
    .res_data(lane_res_data[4]),
    .desk_tick(desk_tick[4]),
    .desk_pop(desk_pop[4]),
    .desk_hunt(desk_hunt[4]),
    .desk_level(desk_level[4]),
    .desk_mark(desk_mark[4]),
    .desk_error(desk_error[4]),
    .lane_up(lane_up[4]),
    .ring_in_valid(lane_ring_valid[3]),
    .ring_in_data(lane_ring_data[3]),
    .ring_out_valid(lane_ring_valid[4]),
    .ring_out_data(lane_ring_data[4]),
    .lane_id(3'd4),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[21:18]),
    .scan_out(scan_out[21:18])
  );

  tofd_lane u_lane5 (
    .phy_data(phy_data[191:160]),
    .phy_type(phy_type[17:15]),
    .lane_rclk(lane_rclk[5]),
    .lane_rst_n(lane_rst_n[5]),
    .res_valid(lane_res_valid[5]),
    .res_credit(lane_res_credit[5]),
    .res_data(lane_res_data[5]),
    .desk_tick(desk_tick[5]),
    .desk_pop(desk_pop[5]),
    .desk_hunt(desk_hunt[5]),
    .desk_level(desk_level[5]),
    .desk_mark(desk_mark[5]),
    .desk_error(desk_error[5]),
    .lane_up(lane_up[5]),
    .ring_in_valid(lane_ring_valid[4]),
    .ring_in_data(lane_ring_data[4]),
    .ring_out_valid(lane_ring_valid[5]),
    .ring_out_data(lane_ring_data[5]),
    .lane_id(3'd5),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[25:22]),
    .scan_out(scan_out[25:22])
  );

  tofd_lane u_lane6 (
    .phy_data(phy_data[223:192]),
    .phy_type(phy_type[20:18]),
    .lane_rclk(lane_rclk[6]),
    .lane_rst_n(lane_rst_n[6]),
    .res_valid(lane_res_valid[6]),
    .res_credit(lane_res_credit[6]),
    .res_data(lane_res_data[6]),
    .desk_tick(desk_tick[6]),
    .desk_pop(desk_pop[6]),
    .desk_hunt(desk_hunt[6]),
    .desk_level(desk_level[6]),
    .desk_mark(desk_mark[6]),
    .desk_error(desk_error[6]),
    .lane_up(lane_up[6]),
    .ring_in_valid(lane_ring_valid[5]),
    .ring_in_data(lane_ring_data[5]),
    .ring_out_valid(lane_ring_valid[6]),
    .ring_out_data(lane_ring_data[6]),
    .lane_id(3'd6),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[29:26]),
    .scan_out(scan_out[29:26])
  );

  tofd_lane u_lane7 (
    .phy_data(phy_data[255:224]),
    .phy_type(phy_type[23:21]),
    .lane_rclk(lane_rclk[7]),
    .lane_rst_n(lane_rst_n[7]),
    .res_valid(lane_res_valid[7]),
    .res_credit(lane_res_credit[7]),
    .res_data(lane_res_data[7]),
    .desk_tick(desk_tick[7]),
    .desk_pop(desk_pop[7]),
    .desk_hunt(desk_hunt[7]),
    .desk_level(desk_level[7]),
    .desk_mark(desk_mark[7]),
    .desk_error(desk_error[7]),
    .lane_up(lane_up[7]),
    .ring_in_valid(lane_ring_valid[6]),
    .ring_in_data(lane_ring_data[6]),
    .ring_out_valid(lane_ring_valid[7]),
    .ring_out_data(lane_ring_data[7]),
    .lane_id(3'd7),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[33:30]),
    .scan_out(scan_out[33:30])
  );

  // Deskew control
  logic [LANES-1:0] up_set;
  logic             mark_event;
  logic [LANES-1:0] mark_lanes;
  logic [LANES-1:0] join_blocked;
  logic             aligned;
  logic             hunt_failed;

  desk_ctrl u_desk_ctrl (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .lane_up(lane_up),
    .desk_mark(desk_mark),
    .desk_error(desk_error),
    .desk_level(desk_level),
    .join_blocked(join_blocked),
    .desk_tick(desk_tick),
    .desk_pop(desk_pop),
    .desk_hunt(desk_hunt),
    .mark_event(mark_event),
    .mark_lanes(mark_lanes),
    .up_set(up_set),
    .aligned(aligned),
    .hunt_failed(hunt_failed)
  );

  // Merge
  logic             merge_valid;
  logic             merge_ready;
  logic             merge_eof;
  logic [RES_W-2:0] merge_result;

  merge u_merge (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .res_valid(lane_res_valid),
    .res_data(lane_res_data),
    .res_credit(lane_res_credit),
    .mark_event(mark_event),
    .mark_lanes(mark_lanes),
    .join_blocked(join_blocked),
    .out_valid(merge_valid),
    .out_ready(merge_ready),
    .out_eof(merge_eof),
    .out_result(merge_result)
  );

  // Configuration from the top registers
  logic        cal_enable;
  logic [15:0] kf_q0;
  logic [15:0] kf_q1;
  logic [15:0] kf_r_meas;
  logic [15:0] kf_p_init;
  logic        cal_write;
  logic [9:0]  cal_write_spot;
  logic [63:0] cal_write_word;

  // Calibration lookup
  logic        lookup_valid;
  logic        lookup_eof;
  logic [70:0] lookup_result;
  logic [15:0] lookup_phase_offset;
  logic [15:0] lookup_gain;
  logic [15:0] lookup_amp_gate;
  logic        lookup_credit;

  cal_lookup u_cal_lookup (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .in_valid(merge_valid),
    .in_ready(merge_ready),
    .in_eof(merge_eof),
    .in_result(merge_result),
    .cal_enable(cal_enable),
    .cal_write(cal_write),
    .cal_write_spot(cal_write_spot),
    .cal_write_word(cal_write_word),
    .credit(lookup_credit),
    .out_valid(lookup_valid),
    .out_eof(lookup_eof),
    .out_result(lookup_result),
    .out_phase_offset(lookup_phase_offset),
    .out_gain(lookup_gain),
    .out_amp_gate(lookup_amp_gate)
  );

  // Wrap selection
  logic        wrap_valid;
  logic        wrap_ready;
  logic        wrap_eof;
  logic [9:0]  wrap_spot;
  logic [15:0] wrap_z;
  logic [15:0] wrap_amp;
  logic        wrap_gated;
  logic        wrap_no_phase;
  logic        wrap_weak;
  logic        wrap_saturated;
  logic        wrap_limit;

  wrap_select u_wrap_select (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .in_valid(lookup_valid),
    .in_eof(lookup_eof),
    .in_result(lookup_result),
    .in_phase_offset(lookup_phase_offset),
    .in_gain(lookup_gain),
    .in_amp_gate(lookup_amp_gate),
    .credit(lookup_credit),
    .out_valid(wrap_valid),
    .out_ready(wrap_ready),
    .out_eof(wrap_eof),
    .out_spot(wrap_spot),
    .out_z(wrap_z),
    .out_amp(wrap_amp),
    .out_gated(wrap_gated),
    .out_no_phase(wrap_no_phase),
    .out_weak(wrap_weak),
    .out_saturated(wrap_saturated),
    .out_wrap_limit(wrap_limit)
  );

  // Tracker
  logic        track_valid;
  logic        track_ready;
  logic        track_eof;
  logic [63:0] track_beat;
  logic        sweep_done;

  tracker u_tracker (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .kf_q0(kf_q0),
    .kf_q1(kf_q1),
    .kf_r_meas(kf_r_meas),
    .kf_p_init(kf_p_init),
    .in_valid(wrap_valid),
    .in_ready(wrap_ready),
    .in_eof(wrap_eof),
    .in_spot(wrap_spot),
    .in_z(wrap_z),
    .in_amp(wrap_amp),
    .in_gated(wrap_gated),
    .in_no_phase(wrap_no_phase),
    .in_weak(wrap_weak),
    .in_saturated(wrap_saturated),
    .in_wrap_limit(wrap_limit),
    .out_valid(track_valid),
    .out_ready(track_ready),
    .out_eof(track_eof),
    .out_beat(track_beat),
    .sweep_done(sweep_done)
  );

  // Result port
  logic beat_sent;
  logic frame_sent;

  axis_out u_axis_out (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .sweep_done(sweep_done),
    .in_valid(track_valid),
    .in_ready(track_ready),
    .in_eof(track_eof),
    .in_beat(track_beat),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .beat_sent(beat_sent),
    .frame_sent(frame_sent)
  );

  // Ring master and the top's node
  ring_master u_ring_master (
    .clk(ring_clock),
    .rst_n(ring_reset_n),
    .req_valid(ring_req_valid),
    .req_ready(ring_req_ready),
    .req_write(ring_req_write),
    .req_addr(ring_req_addr),
    .req_wdata(ring_req_wdata),
    .rsp_valid(ring_rsp_valid),
    .rsp_rdata(ring_rsp_rdata),
    .rsp_error(ring_rsp_error),
    .ring_out_valid(master_ring_valid),
    .ring_out_data(master_ring_data),
    .ring_in_valid(lane_ring_valid[LANES-1]),
    .ring_in_data(lane_ring_data[LANES-1])
  );

  logic        reg_req;
  logic        reg_write;
  logic [9:0]  reg_offset;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  ring_node #(
    .HAS_LANE_DOMAIN(1'b0)
  ) u_ring_node (
    .ring_clk(ring_clock),
    .ring_rst_n(ring_reset_n),
    .node_id(4'd0),
    .ring_in_valid(master_ring_valid),
    .ring_in_data(master_ring_data),
    .ring_out_valid(top_ring_valid),
    .ring_out_data(top_ring_data),
    .core_clk(core_clock),
    .core_rst_n(core_reset_n),
    .core_reg_req(reg_req),
    .core_reg_write(reg_write),
    .core_reg_offset(reg_offset),
    .core_reg_wdata(reg_wdata),
    .core_reg_rdata(reg_rdata),
    .lane_clk(1'b0),
    .lane_rst_n(1'b0),
    .lane_ready(1'b0),
    .lane_reg_req(),
    .lane_reg_write(),
    .lane_reg_offset(),
    .lane_reg_wdata(),
    .lane_reg_rdata(32'd0)
  );

  top_regs u_top_regs (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_offset(reg_offset),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .up_set(up_set),
    .running(aligned),
    .sweep_done(sweep_done),
    .hunt_failed(hunt_failed),
    .beat_sent(beat_sent),
    .frame_sent(frame_sent),
    .cal_enable(cal_enable),
    .kf_q0(kf_q0),
    .kf_q1(kf_q1),
    .kf_r_meas(kf_r_meas),
    .kf_p_init(kf_p_init),
    .cal_write(cal_write),
    .cal_write_spot(cal_write_spot),
    .cal_write_word(cal_write_word)
  );

  // Scan
  // The top's own chains are stitched by the flow; until then their outputs
  // are tied low. They take the two port pairs below the lanes' and the
  // three above.
  assign scan_out[1:0] = '0;
  assign scan_out[TOP_SCAN_PORTS-1:TOP_SCAN_PORTS-3] = '0;

endmodule
