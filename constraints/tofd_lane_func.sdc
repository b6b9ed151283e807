# tofd_lane, functional mode (ps, fF)

# Clocks
create_clock -name core_clk -period 667 [get_ports core_clk]
create_clock -name lane_rclk -period 3998 [get_ports lane_rclk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -setup 160 [get_clocks lane_rclk]
set_clock_uncertainty -setup 100 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks {core_clk lane_rclk ring_clk}]

# The recovered clock is high for 40 to 60% of its period, so a path from
# one of its edges to the other can lose 400 ps of the half period as well.
set_clock_uncertainty -setup 560 -rise_from [get_clocks lane_rclk] -fall_to [get_clocks lane_rclk]
set_clock_uncertainty -setup 560 -fall_from [get_clocks lane_rclk] -rise_to [get_clocks lane_rclk]

# Mode
# The clock muxes pass the functional clocks and every scan flop takes D.
# The test clock and the scan inputs are held low, as the SoC holds them
# outside test: the muxes' deselected inputs would otherwise get
# clock-gating checks against the functional clocks, and the chains' first
# SI pins setup checks that no functional path needs.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports {scan_clk scan_in[*]}]

source constraints/boundary.sdc
source constraints/derates.sdc
source /opt/signoff/sdc.tcl

# PHY port, south edge
# The PHY launches on the clock at its own pin, which is our lane_rclk port,
# not on our registers' clock, so these delays count from the edge at the
# port. The top gives 1400 ps of input delay at its pin; its input buffer
# and the short wire up to our pin add 30 ps. The registers capture on the
# falling edge.
set_input_delay -clock lane_rclk -max 1430 [get_ports {phy_data[*] phy_type[*]}]
set_input_delay -clock lane_rclk -min 0 [get_ports {phy_data[*] phy_type[*]}]

set lane [at_mean_arrival lane_rclk]

# Result link and deskew control, north edge
# Both ends are registers next to the pins. Of the 647 ps left after
# uncertainty, the top's register, wire and setup take 250 ps on inputs and
# 380 ps on outputs (the longer wire across the channel to the receive band).
set core [at_mean_arrival core_clk]
set core_inputs [get_ports {res_credit desk_tick desk_pop desk_hunt}]
set core_outputs [get_ports {res_valid res_data[*] desk_level[*] desk_mark desk_error lane_up}]
set_input_delay {*}$core -max 250 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 380 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Register ring, north-west in and north-east out
# Node to node is register to register within one ring period; each side
# keeps the top's 4500 ps budget, the rest is the top's wire.
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 4500 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 4500 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# Scan outputs
# Each carries the last flop of its chain, next to the north edge. The SoC
# samples them only in test, so the top leaves it 100 ps at its pins; here
# we add the top's wire of up to 200 ps, in the chain's domain: chain 0
# lane, chain 1 ring, chains 2 and 3 core.
set_output_delay {*}$lane -max 300 [get_ports {scan_out[0]}]
set_output_delay {*}$lane -min 0 [get_ports {scan_out[0]}]
set_output_delay {*}$ring -max 300 [get_ports {scan_out[1]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[1]}]
set_output_delay {*}$core -max 300 [get_ports {scan_out[2] scan_out[3]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[2] scan_out[3]}]

# Asynchronous inputs
# The raw resets only clear the reset synchronizers and the lane-ready flag,
# and lane_id is tied at the top. We bound their wires to a core period.
# The timing view needs each reset pin clocked, by the domain of its
# synchronizer, so that it carries a recovery check that the top can time
# its own bound against.
if {[info exists ::env(TOFD_TIMING_VIEW)]} {
  set_input_delay 0 -clock core_clk [get_ports core_rst_n]
  set_input_delay 0 -clock lane_rclk [get_ports lane_rst_n]
  set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
  set_max_delay 667 -ignore_clock_latency -from [get_ports {lane_id[*]}]
} else {
  set_max_delay 667 -ignore_clock_latency -from [get_ports {core_rst_n lane_rst_n ring_rst_n lane_id[*]}]
}
set_false_path -hold -from [get_ports {core_rst_n lane_rst_n ring_rst_n lane_id[*]}]

source constraints/tofd_lane_crossings.sdc
