include = "signoff/tofd_top.limits.toml"
design = "designs/tofd_top.json"
patience = 3

[files]
synth = "build/tofd_top/synth.v"
def = "build/tofd_top/final.def"
gds = "build/tofd_top/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/tofd_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tofd_top_shift.sdc"]

# Port budgets beyond the specification's
# The last flop of each chain drives scan_out in func too, where the SoC
# ignores it. The flow times it on that flop's own clock, as in the lane.
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]

# In shift the functional inputs carry nothing until the capture cycle.
# The tester changes them 2.5 ns after the rising edge of scan_clk at the
# pin, 1.5 to 2.5 ns after the mean arrival at the registers.
[[timing.port]]
name = "phy_*"
modes = ["shift"]
input_ns = [1.5, 2.5]

[[timing.port]]
name = "m_axis_tready"
modes = ["shift"]
input_ns = [1.5, 2.5]

[[timing.port]]
name = "ring_req_valid"
modes = ["shift"]
input_ns = [1.5, 2.5]

[[timing.port]]
name = "ring_req_write"
modes = ["shift"]
input_ns = [1.5, 2.5]

[[timing.port]]
name = "ring_req_addr*"
modes = ["shift"]
input_ns = [1.5, 2.5]

[[timing.port]]
name = "ring_req_wdata*"
modes = ["shift"]
input_ns = [1.5, 2.5]

# The other ports in shift are timed on scan_clk with the test budget.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Macros
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "tofd_lane"
lef = "build/tofd_lane/views/tofd_lane.lef"
gds = "build/tofd_lane/final.gds"
lib = { slow = "build/tofd_lane/views/tofd_lane_slow.lib", typical = "build/tofd_lane/views/tofd_lane_typical.lib", fast = "build/tofd_lane/views/tofd_lane_fast.lib" }

# Crossings
[[crossing]]
scheme = "other"
from = ["core_rst_n", "lane_rst_n*", "ring_rst_n"]
to = ["u_lane*.core_rst_n", "u_lane*.lane_rst_n", "u_lane*.ring_rst_n"]
modes = ["func"]
reason = "raw resets into the lanes' pins; each lane synchronizes them in its own reset_sync, which the lane's crossing check judges"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "raw resets into the top's reset_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode holds every reset synchronizer released while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.*req_toggle*", "u_ring_node.*ack_toggle*", "u_core_reset.hold_stage*"]
reason = "register handshake toggles and the core domain's reset seen by the ring"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.*held_*", "u_ring_node.*rdata_held*"]
reason = "register access fields, held for the whole handshake"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains; scan_out is tied low in the RTL"

[power]
# Written by scripts/bump_sources.py (make bump-sources): VDD and VSS
# bumps staggered, each rail's 40 um apart, on the M9 straps.
sources.VDD = [
  ["M9", 9.360, 20.000],
  ["M9", 52.560, 20.000],
  ["M9", 95.760, 20.000],
  ["M9", 138.960, 20.000],
  ["M9", 182.160, 20.000],
  ["M9", 225.360, 20.000],
  ["M9", 268.560, 20.000],
  ["M9", 290.160, 20.000],
  ["M9", 333.360, 20.000],
  ["M9", 376.560, 20.000],
  ["M9", 419.760, 20.000],
  ["M9", 462.960, 20.000],
  ["M9", 506.160, 20.000],
  ["M9", 549.360, 20.000],
  ["M9", 570.960, 20.000],
  ["M9", 614.160, 20.000],
  ["M9", 657.360, 20.000],
  ["M9", 9.360, 60.000],
  ["M9", 52.560, 60.000],
  ["M9", 95.760, 60.000],
  ["M9", 138.960, 60.000],
  ["M9", 182.160, 60.000],
  ["M9", 225.360, 60.000],
  ["M9", 268.560, 60.000],
  ["M9", 290.160, 60.000],
  ["M9", 333.360, 60.000],
  ["M9", 376.560, 60.000],
  ["M9", 419.760, 60.000],
  ["M9", 462.960, 60.000],
  ["M9", 506.160, 60.000],
  ["M9", 549.360, 60.000],
  ["M9", 570.960, 60.000],
  ["M9", 614.160, 60.000],
  ["M9", 657.360, 60.000],
  ["M9", 9.360, 100.000],
  ["M9", 52.560, 100.000],
  ["M9", 95.760, 100.000],
  ["M9", 138.960, 100.000],
  ["M9", 182.160, 100.000],
  ["M9", 225.360, 100.000],
  ["M9", 268.560, 100.000],
  ["M9", 290.160, 100.000],
  ["M9", 333.360, 100.000],
  ["M9", 376.560, 100.000],
  ["M9", 419.760, 100.000],
  ["M9", 462.960, 100.000],
  ["M9", 506.160, 100.000],
  ["M9", 549.360, 100.000],
  ["M9", 570.960, 100.000],
  ["M9", 614.160, 100.000],
  ["M9", 657.360, 100.000],
  ["M9", 9.360, 140.000],
  ["M9", 52.560, 140.000],
  ["M9", 95.760, 140.000],
  ["M9", 138.960, 140.000],
  ["M9", 182.160, 140.000],
  ["M9", 225.360, 140.000],
  ["M9", 268.560, 140.000],
  ["M9", 290.160, 140.000],
  ["M9", 333.360, 140.000],
  ["M9", 376.560, 140.000],
  ["M9", 419.760, 140.000],
  ["M9", 462.960, 140.000],
  ["M9", 506.160, 140.000],
  ["M9", 549.360, 140.000],
  ["M9", 570.960, 140.000],
  ["M9", 614.160, 140.000],
  ["M9", 657.360, 140.000],
  ["M9", 9.360, 180.000],
  ["M9", 52.560, 180.000],
  ["M9", 95.760, 180.000],
  ["M9", 138.960, 180.000],
  ["M9", 182.160, 180.000],
  ["M9", 225.360, 180.000],
  ["M9", 268.560, 180.000],
  ["M9", 290.160, 180.000],
  ["M9", 333.360, 180.000],
  ["M9", 376.560, 180.000],
  ["M9", 419.760, 180.000],
  ["M9", 462.960, 180.000],
  ["M9", 506.160, 180.000],
  ["M9", 549.360, 180.000],
  ["M9", 570.960, 180.000],
  ["M9", 614.160, 180.000],
  ["M9", 657.360, 180.000],
  ["M9", 9.360, 220.000],
  ["M9", 52.560, 220.000],
  ["M9", 95.760, 220.000],
  ["M9", 138.960, 220.000],
  ["M9", 182.160, 220.000],
  ["M9", 225.360, 220.000],
  ["M9", 268.560, 220.000],
  ["M9", 290.160, 220.000],
  ["M9", 333.360, 220.000],
  ["M9", 376.560, 220.000],
  ["M9", 419.760, 220.000],
  ["M9", 462.960, 220.000],
  ["M9", 506.160, 220.000],
  ["M9", 549.360, 220.000],
  ["M9", 570.960, 220.000],
  ["M9", 614.160, 220.000],
  ["M9", 657.360, 220.000],
  ["M9", 9.360, 260.000],
  ["M9", 52.560, 260.000],
  ["M9", 95.760, 260.000],
  ["M9", 138.960, 260.000],
  ["M9", 182.160, 260.000],
  ["M9", 225.360, 260.000],
  ["M9", 268.560, 260.000],
  ["M9", 290.160, 260.000],
  ["M9", 333.360, 260.000],
  ["M9", 376.560, 260.000],
  ["M9", 419.760, 260.000],
  ["M9", 462.960, 260.000],
  ["M9", 506.160, 260.000],
  ["M9", 549.360, 260.000],
  ["M9", 570.960, 260.000],
  ["M9", 614.160, 260.000],
  ["M9", 657.360, 260.000],
]
sources.VSS = [
  ["M9", 49.360, 40.000],
  ["M9", 70.960, 40.000],
  ["M9", 114.160, 40.000],
  ["M9", 157.360, 40.000],
  ["M9", 200.560, 40.000],
  ["M9", 243.760, 40.000],
  ["M9", 286.960, 40.000],
  ["M9", 330.160, 40.000],
  ["M9", 351.760, 40.000],
  ["M9", 394.960, 40.000],
  ["M9", 438.160, 40.000],
  ["M9", 481.360, 40.000],
  ["M9", 524.560, 40.000],
  ["M9", 567.760, 40.000],
  ["M9", 589.360, 40.000],
  ["M9", 632.560, 40.000],
  ["M9", 49.360, 80.000],
  ["M9", 70.960, 80.000],
  ["M9", 114.160, 80.000],
  ["M9", 157.360, 80.000],
  ["M9", 200.560, 80.000],
  ["M9", 243.760, 80.000],
  ["M9", 286.960, 80.000],
  ["M9", 330.160, 80.000],
  ["M9", 351.760, 80.000],
  ["M9", 394.960, 80.000],
  ["M9", 438.160, 80.000],
  ["M9", 481.360, 80.000],
  ["M9", 524.560, 80.000],
  ["M9", 567.760, 80.000],
  ["M9", 589.360, 80.000],
  ["M9", 632.560, 80.000],
  ["M9", 49.360, 120.000],
  ["M9", 70.960, 120.000],
  ["M9", 114.160, 120.000],
  ["M9", 157.360, 120.000],
  ["M9", 200.560, 120.000],
  ["M9", 243.760, 120.000],
  ["M9", 286.960, 120.000],
  ["M9", 330.160, 120.000],
  ["M9", 351.760, 120.000],
  ["M9", 394.960, 120.000],
  ["M9", 438.160, 120.000],
  ["M9", 481.360, 120.000],
  ["M9", 524.560, 120.000],
  ["M9", 567.760, 120.000],
  ["M9", 589.360, 120.000],
  ["M9", 632.560, 120.000],
  ["M9", 49.360, 160.000],
  ["M9", 70.960, 160.000],
  ["M9", 114.160, 160.000],
  ["M9", 157.360, 160.000],
  ["M9", 200.560, 160.000],
  ["M9", 243.760, 160.000],
  ["M9", 286.960, 160.000],
  ["M9", 330.160, 160.000],
  ["M9", 351.760, 160.000],
  ["M9", 394.960, 160.000],
  ["M9", 438.160, 160.000],
  ["M9", 481.360, 160.000],
  ["M9", 524.560, 160.000],
  ["M9", 567.760, 160.000],
  ["M9", 589.360, 160.000],
  ["M9", 632.560, 160.000],
  ["M9", 49.360, 200.000],
  ["M9", 70.960, 200.000],
  ["M9", 114.160, 200.000],
  ["M9", 157.360, 200.000],
  ["M9", 200.560, 200.000],
  ["M9", 243.760, 200.000],
  ["M9", 286.960, 200.000],
  ["M9", 330.160, 200.000],
  ["M9", 351.760, 200.000],
  ["M9", 394.960, 200.000],
  ["M9", 438.160, 200.000],
  ["M9", 481.360, 200.000],
  ["M9", 524.560, 200.000],
  ["M9", 567.760, 200.000],
  ["M9", 589.360, 200.000],
  ["M9", 632.560, 200.000],
  ["M9", 49.360, 240.000],
  ["M9", 70.960, 240.000],
  ["M9", 114.160, 240.000],
  ["M9", 157.360, 240.000],
  ["M9", 200.560, 240.000],
  ["M9", 243.760, 240.000],
  ["M9", 286.960, 240.000],
  ["M9", 330.160, 240.000],
  ["M9", 351.760, 240.000],
  ["M9", 394.960, 240.000],
  ["M9", 438.160, 240.000],
  ["M9", 481.360, 240.000],
  ["M9", 524.560, 240.000],
  ["M9", 567.760, 240.000],
  ["M9", 589.360, 240.000],
  ["M9", 632.560, 240.000],
]
