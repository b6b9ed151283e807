// Bad input for the flat-timing check: two of the lanes in timing_lane.v
// under a top with one register of its own
module tofd_top (core_clk, lane_rclk, d, q);
 input core_clk;
 input [1:0] lane_rclk;
 input d;
 output q;

 wire [1:0] lane_q;
 wire top_q;
 tofd_lane u_lane0 (.core_clk(core_clk), .lane_rclk(lane_rclk[0]), .d(d), .q(lane_q[0]));
 tofd_lane u_lane1 (.core_clk(core_clk), .lane_rclk(lane_rclk[1]), .d(d), .q(lane_q[1]));
 DFFHQNx1_ASAP7_75t_L \result$_DFF_P_  (.CLK(core_clk), .D(lane_q[0]), .QN(top_q));
 AND2x2_ASAP7_75t_R output_gate (.A(top_q), .B(lane_q[1]), .Y(q));
endmodule
