// Bad input for the scan check: a tofd_lane with four chains of two flops,
// where the second flop of chain 2 has its scan enable tied low, so that
// it takes D instead of the chain in shift
module tofd_lane (core_clk,
    core_rst_n,
    desk_hunt,
    desk_pop,
    desk_tick,
    lane_rclk,
    lane_rst_n,
    res_credit,
    ring_clk,
    ring_in_valid,
    ring_rst_n,
    scan_clk,
    scan_en,
    scan_mode,
    desk_error,
    desk_mark,
    lane_up,
    res_valid,
    ring_out_valid,
    desk_level,
    lane_id,
    phy_data,
    phy_type,
    res_data,
    ring_in_data,
    ring_out_data,
    scan_in,
    scan_out);
 input core_clk;
 input core_rst_n;
 input desk_hunt;
 input desk_pop;
 input desk_tick;
 input lane_rclk;
 input lane_rst_n;
 input res_credit;
 input ring_clk;
 input ring_in_valid;
 input ring_rst_n;
 input scan_clk;
 input scan_en;
 input scan_mode;
 output desk_error;
 output desk_mark;
 output lane_up;
 output res_valid;
 output ring_out_valid;
 output [5:0] desk_level;
 input [2:0] lane_id;
 input [31:0] phy_data;
 input [2:0] phy_type;
 output [81:0] res_data;
 input [15:0] ring_in_data;
 output [15:0] ring_out_data;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire [3:0] middle;
 SDFHx1_ASAP7_75t_L \chain0_first$_DFF_P_  (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(middle[0]));
 SDFHx1_ASAP7_75t_L \chain0_second$_DFF_P_  (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(middle[0]), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_L \chain1_first$_DFF_P_  (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(middle[1]));
 SDFHx1_ASAP7_75t_L \chain1_second$_DFF_P_  (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(middle[1]), .QN(scan_out[1]));
 SDFHx1_ASAP7_75t_L \chain2_first$_DFF_P_  (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(middle[2]));
 SDFHx1_ASAP7_75t_L \chain2_second$_DFF_P_  (.CLK(scan_clk), .D(1'b0), .SE(1'b0), .SI(middle[2]), .QN(scan_out[2]));
 SDFHx1_ASAP7_75t_L \chain3_first$_DFF_P_  (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(middle[3]));
 SDFHx1_ASAP7_75t_L \chain3_second$_DFF_P_  (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(middle[3]), .QN(scan_out[3]));
endmodule
