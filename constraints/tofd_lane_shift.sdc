# tofd_lane, scan shift mode (ps, fF)

# Clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Mode
# Every clock mux passes scan_clk and every scan flop takes SI. The
# functional clocks are held low, since the muxes' deselected inputs would
# otherwise get clock-gating checks against scan_clk.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports {core_clk lane_rclk ring_clk}]

source constraints/boundary.sdc
source constraints/derates.sdc
source /opt/signoff/sdc.tcl

# Scan ports
# The top gives 5000 ps at its pins; its wire to the farthest lane adds 300.
set test [at_mean_arrival scan_clk]
set_input_delay {*}$test -max 5300 [get_ports {scan_in[*]}]
set_input_delay {*}$test -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$test -max 5300 [get_ports {scan_out[*]}]
set_output_delay {*}$test -min 0 [get_ports {scan_out[*]}]

# Functional ports
# They carry nothing while the chains shift. We time them on scan_clk with
# the test budget, so that no output is left without a check.
set data_inputs [get_ports {res_credit desk_tick desk_pop desk_hunt ring_in_valid ring_in_data[*]}]
set data_outputs [get_ports {res_valid res_data[*] desk_level[*] desk_mark desk_error lane_up ring_out_valid ring_out_data[*]}]
set_input_delay {*}$test -max 5000 $data_inputs
set_input_delay {*}$test -min 0 $data_inputs

# The PHY pins come straight from the top's ports, which the tester changes
# 2.5 ns after the rising edge at its pin; we count from the edge at ours
# and add the top's input buffer and wire. The falling-edge registers then
# have half a period of hold even from 0.
set_input_delay -clock scan_clk -max 2530 [get_ports {phy_data[*] phy_type[*]}]
set_input_delay -clock scan_clk -min 0 [get_ports {phy_data[*] phy_type[*]}]
set_output_delay {*}$test -max 5000 $data_outputs
set_output_delay {*}$test -min 0 $data_outputs

# Asynchronous inputs
# As in the functional mode: the raw resets reach only the reset
# synchronizers and the lane-ready flag, and lane_id is tied at the top.
# In this mode those registers run on scan_clk. The timing view clocks the
# reset pins by it, so that the view carries their recovery checks against
# scan_clk, which are joined to the functional view's (flow/recovery_arcs.py).
if {[info exists ::env(TOFD_TIMING_VIEW)]} {
  set_input_delay 0 -clock scan_clk [get_ports {core_rst_n lane_rst_n ring_rst_n}]
  set_max_delay 667 -ignore_clock_latency -from [get_ports {lane_id[*]}]
} else {
  set_max_delay 667 -ignore_clock_latency -from [get_ports {core_rst_n lane_rst_n ring_rst_n lane_id[*]}]
}
set_false_path -hold -from [get_ports {core_rst_n lane_rst_n ring_rst_n lane_id[*]}]

source constraints/tofd_lane_shift_crossings.sdc
