include = "signoff/tofd_lane.limits.toml"
design = "designs/tofd_lane.json"

[files]
synth = "build/tofd_lane/synth.v"
def = "build/tofd_lane/final.def"
gds = "build/tofd_lane/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/tofd_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tofd_lane_shift.sdc"]

# Port budgets: the top's, less the top's wiring
# The PHY launches on the clock at its own pin, our lane_rclk port.
[[timing.port]]
name = "phy_*"
modes = ["func"]
input_ns = [0.0, 1.43]             # 1.4 ns at the top pin, 30 ps of top buffer and wire
against = "pin"

[[timing.port]]
name = "phy_*"
modes = ["shift"]
input_ns = [0.0, 2.53]             # the tester's 2.5 ns at the top pin, 30 ps as above
against = "pin"

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.25]             # the top's register, wire and skew
output_ns = [0.0, 0.38]            # the top's wire, setup and skew

[[timing.port]]
name = "desk_*"
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "lane_up"
modes = ["func"]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.3]              # 5 ns at the top pin, 300 ps of top wire to the far lane

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.3]

# The last flop of each chain drives scan_out in func too, where the SoC
# ignores it. The flow times it on that flop's own clock.
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.3]

# In shift the functional ports carry nothing and are timed on scan_clk.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Directed runs at the lane's own ports: deskew errors that the top's
# deskew control never provokes, 128 and more SKP adds, and capture in scan
# mode. The main bench already has its twelve runs.
[[extra_bench]]
top = "tofd_lane_tb"
files = ["tb/tofd_lane_tb.sv"]
plusargs = ["+test=lane_desk_errors", "+test=lane_skp_adds", "+test=lane_scan_capture"]

# The SRAMs stand in the bench's top-level RTL only.
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# Crossings
# The raw resets clear the lane-ready flag and its arming flop directly.
# These are status flops, not a reset synchronizer: the arming flop holds
# itself and enables the flag, and each domain reads the flag through its
# own two-flop synchronizer (the entry for u_lane_ready.flag below).
[[crossing]]
scheme = "other"
from = ["core_rst_n", "lane_rst_n"]
to = ["u_lane_ready.armed", "u_lane_ready.flag"]
modes = ["func"]
reason = "asynchronous clear of the lane-ready flag and its arming flop, read only through synchronizers"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lane_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "raw resets into reset_sync and the lane-ready flag"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "lane_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode holds every reset synchronizer released while the chains shift"

[[crossing]]
scheme = "static"
from = ["lane_id"]
reason = "tied at the top"

[[crossing]]
scheme = "synchroniser"
from = ["u_elastic_buffer.wr_gray*", "u_elastic_buffer.rd_gray*"]
reason = "Gray-coded pointers of the elastic buffer, bounded at 500 ps"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_ready.flag*"]
reason = "lane-ready flag, cleared by the raw resets and set by the lane clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.*req_toggle*", "u_ring_node.*ack_toggle*", "u_core_reset_sync.hold_stage*"]
reason = "register handshake toggles and the core domain's reset seen by the ring"

[[crossing]]
scheme = "qualified"
from = ["u_elastic_buffer.g_entry*"]
reason = "elastic buffer entries, read after the synchronized write pointer passes them"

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
