# Clocks of timing_top.v, functional mode (ps)
create_clock -name core_clk -period 667 [get_ports core_clk]
create_clock -name lane_rclk0 -period 3998 [get_ports {lane_rclk[0]}]
create_clock -name lane_rclk1 -period 3998 [get_ports {lane_rclk[1]}]
