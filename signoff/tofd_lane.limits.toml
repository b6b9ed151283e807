# Lane partition tofd_lane: limits from the specification.
# Port budgets of the partition follow the top's budget split and stand in
# the partition's own configuration, not here.

kind = "block"
kit = "asap7"
cells = 76000                      # ceiling: twice the 38,000-cell estimate

[limits]
ir_drop_pct = 1.0                  # the partition's share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.667
uncertainty_ns = [0.010, 0.020]

[[timing.clock]]
name = "lane_rclk"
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

[[goal]]
figure = "die_area_um2"            # outline at 66% utilization, fixed at RTL freeze
max = 11150
