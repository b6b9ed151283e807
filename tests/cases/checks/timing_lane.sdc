# Clocks of timing_lane.v (ps)
create_clock -name core_clk -period 667 [get_ports core_clk]
create_clock -name lane_rclk -period 3998 [get_ports lane_rclk]
