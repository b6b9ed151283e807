# Clock of timing_top.v in shift mode (ps): the core clock pin stands in
# for scan_clk
create_clock -name scan_clk -period 10000 [get_ports core_clk]
