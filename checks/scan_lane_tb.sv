// Scan shift through the four chains of the tofd_lane netlist
module scan_lane_tb;

  logic scan_clk;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  // Functional clocks held low, resets released
  tofd_lane dut (
    .phy_data('0),
    .phy_type('0),
    .lane_rclk(1'b0),
    .lane_rst_n(1'b1),
    .res_valid(),
    .res_credit(1'b0),
    .res_data(),
    .desk_tick(1'b0),
    .desk_pop(1'b0),
    .desk_hunt(1'b0),
    .desk_level(),
    .desk_mark(),
    .desk_error(),
    .lane_up(),
    .ring_in_valid(1'b0),
    .ring_in_data('0),
    .ring_out_valid(),
    .ring_out_data(),
    .lane_id(3'd0),
    .core_clk(1'b0),
    .core_rst_n(1'b1),
    .ring_clk(1'b0),
    .ring_rst_n(1'b1),
    .scan_clk(scan_clk),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_shift #(.CHAINS(4)) u_shift (
    .scan_clk(scan_clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
