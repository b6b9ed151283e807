# Register-access crossings of a ring node, both levels

# One request/acknowledge bridge between ring_clk and a domain clock. The
# toggles pass two-flop synchronizers and the fields they qualify are held
# for the whole crossing, so each path gets one period of the receiving
# clock and no hold check.
proc ring_bridge_crossings {bridge domain_clock domain_period} {
  set request [get_pins "$bridge.req_toggle*/CLK"]
  # A read-only domain has no write data, so synthesis drops its flops.
  set held [get_pins -quiet [list "$bridge.held_write*/CLK" "$bridge.held_offset\[*\]*/CLK" "$bridge.held_wdata\[*\]*/CLK"]]
  set acknowledge [get_pins "$bridge.ack_toggle*/CLK"]
  set read_data [get_pins "$bridge.rdata_held\[*\]*/CLK"]

  # Request toggle into the domain's synchronizer
  set_max_delay $domain_period -ignore_clock_latency -from $request -to [get_pins "$bridge.u_req_sync.meta*/D"]
  set_false_path -hold -from $request -to [get_pins "$bridge.u_req_sync.meta*/D"]

  # Held offset, write flag and data, taken by the domain after the toggle
  set_max_delay $domain_period -ignore_clock_latency -from $held -to [get_clocks $domain_clock]
  set_false_path -hold -from $held -to [get_clocks $domain_clock]

  # Acknowledge toggle back into the ring's synchronizer
  set_max_delay 10000 -ignore_clock_latency -from $acknowledge -to [get_pins "$bridge.u_ack_sync.meta*/D"]
  set_false_path -hold -from $acknowledge -to [get_pins "$bridge.u_ack_sync.meta*/D"]

  # Held read data, taken by the ring after the acknowledge
  set_max_delay 10000 -ignore_clock_latency -from $read_data -to [get_clocks ring_clk]
  set_false_path -hold -from $read_data -to [get_clocks ring_clk]
}

# A domain's synchronized reset into the ring node's status synchronizer
proc ring_status_crossing {source status} {
  # The status is a level that passes a two-flop synchronizer on ring_clk.
  set_max_delay 10000 -ignore_clock_latency -from [get_pins "$source/CLK"] -to [get_pins "$status.meta*/D"]
  set_false_path -hold -from [get_pins "$source/CLK"] -to [get_pins "$status.meta*/D"]
}
