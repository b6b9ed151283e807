# Top tofd_top: limits from the specification.

kind = "block"
kit = "asap7"
cells = 60000                      # ceiling: twice the top's own 30,000-cell estimate

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 3.0
fakeram_256x64 = 2.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.667
uncertainty_ns = [0.010, 0.020]

[[timing.clock]]
name = "lane_rclk*"
modes = ["func"]
period_ns = 3.998                  # 250 MHz + 300 ppm
uncertainty_ns = [0.010, 0.160]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.100]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.100]

[[timing.port]]
name = "phy_*"
modes = ["func"]
input_ns = [0.0, 1.4]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

[[timing.port]]
name = "ring_req_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "ring_rsp_*"
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_lane_accept_pct"   # every lane takes one word per lane clock cycle
min = 100

[[goal]]
figure = "bench_hist_free_cycles"  # engine free again after its spot closes
max = 16

[[goal]]
figure = "die_area_um2"            # lane row, channels and the SRAM and control region, fixed at RTL freeze
max = 196400
