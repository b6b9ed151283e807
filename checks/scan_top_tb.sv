// Scan shift through the 37 chains of the tofd_top netlist and its lanes
module scan_top_tb;

  logic scan_clk;
  logic [36:0] scan_in;
  logic [36:0] scan_out;

  // Functional clocks held low, resets released
  tofd_top dut (
    .phy_data('0),
    .phy_type('0),
    .lane_rclk('0),
    .lane_rst_n('1),
    .core_clk(1'b0),
    .core_rst_n(1'b1),
    .ring_clk(1'b0),
    .ring_rst_n(1'b1),
    .ring_req_valid(1'b0),
    .ring_req_ready(),
    .ring_req_write(1'b0),
    .ring_req_addr('0),
    .ring_req_wdata('0),
    .ring_rsp_valid(),
    .ring_rsp_rdata(),
    .ring_rsp_error(),
    .m_axis_tdata(),
    .m_axis_tvalid(),
    .m_axis_tready(1'b1),
    .m_axis_tlast(),
    .scan_clk(scan_clk),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_shift #(.CHAINS(37)) u_shift (
    .scan_clk(scan_clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
