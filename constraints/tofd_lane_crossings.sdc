# tofd_lane clock-domain crossings, functional mode

source constraints/ring_crossings.sdc

# Elastic buffer pointers
# Gray-coded, each launched from its own flops into a two-flop synchronizer.
# The bound keeps the bits' spread and their launch-to-capture delay within
# the specification's 500 ps.
set write_gray [get_pins {u_elastic_buffer.wr_gray[*]*/CLK}]
set read_gray [get_pins {u_elastic_buffer.rd_gray[*]*/CLK}]
set_max_delay 500 -ignore_clock_latency -from $write_gray -to [get_pins {u_elastic_buffer.u_wr_sync.meta[*]*/D}]
set_false_path -hold -from $write_gray -to [get_pins {u_elastic_buffer.u_wr_sync.meta[*]*/D}]
set_max_delay 500 -ignore_clock_latency -from $read_gray -to [get_pins {u_elastic_buffer.u_rd_sync.meta[*]*/D}]
set_false_path -hold -from $read_gray -to [get_pins {u_elastic_buffer.u_rd_sync.meta[*]*/D}]

# Elastic buffer entries
# An entry is read only after the synchronized write pointer has passed it,
# so its flops have been still for two core cycles; one core period bounds
# the read path.
set entries [get_pins {u_elastic_buffer.g_entry[*].word[*]*/CLK}]
set_max_delay 667 -ignore_clock_latency -from $entries -to [get_clocks core_clk]
set_false_path -hold -from $entries -to [get_clocks core_clk]

# Lane-ready flag
# A level into two-flop synchronizers in the core and ring domains, one
# period of each receiving clock.
set ready [get_pins {u_lane_ready.flag*/CLK}]
set_max_delay 667 -ignore_clock_latency -from $ready -to [get_pins {u_lane_ready.u_sync_core.meta*/D}]
set_false_path -hold -from $ready -to [get_pins {u_lane_ready.u_sync_core.meta*/D}]
set_max_delay 10000 -ignore_clock_latency -from $ready -to [get_pins {u_ring_node.g_lane.u_lane_up.meta*/D}]
set_false_path -hold -from $ready -to [get_pins {u_ring_node.g_lane.u_lane_up.meta*/D}]

# Ring node: core and lane registers over the ring, and the core reset status
ring_bridge_crossings u_ring_node.u_core_bridge core_clk 667
ring_bridge_crossings u_ring_node.g_lane.u_lane_bridge lane_rclk 3998
ring_status_crossing {u_core_reset_sync.hold_stage[1]*} u_ring_node.u_core_up
