# tofd_top, functional mode (ps, fF)

# Clocks
create_clock -name core_clk -period 667 [get_ports core_clk]
for {set lane 0} {$lane < 8} {incr lane} {
  create_clock -name lane_rclk$lane -period 3998 [get_ports "lane_rclk\[$lane\]"]
}
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -setup 160 [get_clocks lane_rclk*]
set_clock_uncertainty -setup 100 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [all_clocks]

# Each recovered clock is high for 40 to 60% of its period. The PHY words
# reach the lanes' falling-edge registers, which may come 400 ps early.
for {set lane 0} {$lane < 8} {incr lane} {
  set_clock_uncertainty -setup 560 -rise_from [get_clocks lane_rclk$lane] -fall_to [get_clocks lane_rclk$lane]
}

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

# The SRAMs have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

source /opt/signoff/sdc.tcl

# PHY ports, south edge, each lane on its own clock
for {set lane 0} {$lane < 8} {incr lane} {
  set ports [get_ports [list "phy_data\[[expr {32 * $lane}]\]" "phy_type\[[expr {3 * $lane}]\]"]]
  for {set bit 1} {$bit < 32} {incr bit} {
    lappend ports [get_ports "phy_data\[[expr {32 * $lane + $bit}]\]"]
  }
  for {set bit 1} {$bit < 3} {incr bit} {
    lappend ports [get_ports "phy_type\[[expr {3 * $lane + $bit}]\]"]
  }
  set phy [at_mean_arrival lane_rclk$lane]
  set_input_delay {*}$phy -max 1400 $ports
  set_input_delay {*}$phy -min 0 $ports
}

# Result stream, north edge
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 333 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core -max 333 [get_ports {m_axis_tvalid m_axis_tlast m_axis_tdata[*]}]
set_output_delay {*}$core -min 0 [get_ports {m_axis_tvalid m_axis_tlast m_axis_tdata[*]}]

# Register requests from the SoC, north edge
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_req_valid ring_req_write ring_req_addr[*] ring_req_wdata[*]}]
set ring_outputs [get_ports {ring_req_ready ring_rsp_valid ring_rsp_rdata[*] ring_rsp_error}]
set_input_delay {*}$ring -max 4500 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4500 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Scan outputs
# Each carries the last flop of a chain, ours or a lane's. The SoC samples
# them only in test, so we leave it just 100 ps of the chain's period, in
# the chain's domain: core_clk, but ring_clk for the top's chain 1 and each
# lane's chain 1, and the lane's clock for each lane's chain 0.
set ring_chains [get_ports {scan_out[1]}]
set core_chains [get_ports {scan_out[0] scan_out[34] scan_out[35] scan_out[36]}]
for {set lane 0} {$lane < 8} {incr lane} {
  set base [expr {2 + 4 * $lane}]
  set phy [at_mean_arrival lane_rclk$lane]
  set_output_delay {*}$phy -max 100 [get_ports "scan_out\[$base\]"]
  set_output_delay {*}$phy -min 0 [get_ports "scan_out\[$base\]"]
  lappend ring_chains [get_ports "scan_out\[[expr {$base + 1}]\]"]
  lappend core_chains [get_ports "scan_out\[[expr {$base + 2}]\]"] [get_ports "scan_out\[[expr {$base + 3}]\]"]
}
set_output_delay {*}$ring -max 100 $ring_chains
set_output_delay {*}$ring -min 0 $ring_chains
set_output_delay {*}$core -max 100 $core_chains
set_output_delay {*}$core -min 0 $core_chains

# Asynchronous inputs
# The raw resets only clear the reset synchronizers and the lanes'
# lane-ready flags. We bound their wires to a core period.
set_max_delay 667 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n lane_rst_n[*]}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n lane_rst_n[*]}]

# The lanes' reset pins carry recovery checks in the lane's view, so the
# bound above reaches through to the lanes' synchronizers.

source constraints/tofd_top_crossings.sdc
