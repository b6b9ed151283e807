{
  "top": "tofd_lane",
  "files": [
    "rtl/tofd_pkg.sv",
    "rtl/bin_counter.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/cordic_stage.sv",
    "rtl/crc_check.sv",
    "rtl/deskew_buffer.sv",
    "rtl/elastic_buffer.sv",
    "rtl/event_decode.sv",
    "rtl/hist_engine.sv",
    "rtl/lane_ready.sv",
    "rtl/lane_regs_core.sv",
    "rtl/lane_regs_lane.sv",
    "rtl/packet_parser.sv",
    "rtl/phase_unit.sv",
    "rtl/phy_rx.sv",
    "rtl/reg_bridge.sv",
    "rtl/reset_sync.sv",
    "rtl/result_builder.sv",
    "rtl/ring_node.sv",
    "rtl/sync2.sv",
    "rtl/tofd_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.667, "target_ns": 0.667},
    {"port": "lane_rclk", "period_ns": 3.998, "target_ns": 3.998},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "scan_clk", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "lane_rst_n", "active": "low", "sync": false},
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tofd_tb",
    "files": [
      "rtl/axis_out.sv",
      "rtl/cal_lookup.sv",
      "rtl/const_multiplier.sv",
      "rtl/desk_ctrl.sv",
      "rtl/gated_fifo.sv",
      "rtl/merge.sv",
      "rtl/pipe_multiplier.sv",
      "rtl/receive_fifo.sv",
      "rtl/reciprocal.sv",
      "rtl/ring_master.sv",
      "rtl/sram_cal.sv",
      "rtl/sram_track.sv",
      "rtl/tofd_top.sv",
      "rtl/top_regs.sv",
      "rtl/track_update.sv",
      "rtl/tracker.sv",
      "rtl/wrap_select.sv",
      "tb/tofd_tb_pkg.sv",
      "tb/phy_lane.sv",
      "tb/ring_host.sv",
      "tb/axis_sink.sv",
      "tb/tofd_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ppm_minus",
      "+test=ppm_zero",
      "+test=ppm_plus",
      "+test=lane_reset",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=min_resets",
      "+test=clock_stop",
      "+test=backpressure",
      "+test=r7_window",
      "+test=rejoin_hold"
    ],
    "instance": "dut.u_lane0"
  },
  "spec": "doc/plan.rst",
  "model": "model/tofd_model.py",
  "macros": [
    {"name": "fakeram_256x128", "model": ["rtl/models/fakeram_256x128.sv"]},
    {"name": "fakeram_256x64", "model": ["rtl/models/fakeram_256x64.sv"]}
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tofd_lane.tcl",
    "sdc": ["constraints/tofd_lane_func.sdc"]
  },
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
