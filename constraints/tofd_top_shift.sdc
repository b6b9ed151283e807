# tofd_top, scan shift mode (ps, fF)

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
set_case_analysis 0 [get_ports {core_clk lane_rclk[*] ring_clk}]

source constraints/boundary.sdc
source constraints/derates.sdc

# The SRAMs have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

source /opt/signoff/sdc.tcl

# Scan ports
set test [at_mean_arrival scan_clk]
set_input_delay {*}$test -max 5000 [get_ports {scan_in[*]}]
set_input_delay {*}$test -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$test -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$test -min 0 [get_ports {scan_out[*]}]

# Functional ports
# They carry nothing while the chains shift, and the capture cycle takes
# them at D. The tester changes its inputs 2.5 ns after the rising edge of
# scan_clk at the pin. Counted from the mean arrival at the registers, that
# is 2.5 ns less the tree's insertion, which we take as at most 1 ns. The
# lanes' PHY registers capture on the falling edge, 5 ns after the rising.
set data_inputs [get_ports {phy_data[*] phy_type[*] m_axis_tready ring_req_valid ring_req_write ring_req_addr[*] ring_req_wdata[*]}]
set data_outputs [get_ports {m_axis_tvalid m_axis_tlast m_axis_tdata[*] ring_req_ready ring_rsp_valid ring_rsp_rdata[*] ring_rsp_error}]
set_input_delay {*}$test -max 2500 $data_inputs
set_input_delay {*}$test -min 1500 $data_inputs
set_output_delay {*}$test -max 5000 $data_outputs
set_output_delay {*}$test -min 0 $data_outputs

# Asynchronous inputs
# As in the functional mode: the raw resets reach only the reset
# synchronizers and the lanes' lane-ready flags.
set_max_delay 667 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n lane_rst_n[*]}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n lane_rst_n[*]}]

# Synchronizers
# The shift mode also stands for the capture cycle, so the synchronizers'
# first stages are timed for hold on scan_clk like every other D pin.
