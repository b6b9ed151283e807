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

# In shift the functional ports carry nothing and are timed on scan_clk.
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
scheme = "reset"
from = ["core_rst_n", "lane_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "raw resets into reset_sync; each lane takes its own at its pins"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "lane_rst_n", "ring_rst_n"]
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

# Power feed
# The bumps of the specification's array (VDD and VSS staggered, each rail's
# bumps about 40 um apart) are listed under [power] sources once the M9 mesh
# fixes their positions. Until then sign-off feeds the grid over every top
# strap, which reads a lower drop than the bumps will give.
