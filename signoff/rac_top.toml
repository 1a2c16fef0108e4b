# Top level with the four channel copies and the scheduler
include = ["signoff/rac_top.limits.toml", "signoff/rac_top_power.toml"]
design = "designs/rac_top.json"

[files]
synth = "build/synth/rac_top/synth.v"
def = "build/rac_top/final.def"
gds = "build/rac_top/final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# Hardened partitions: abstracts, GDS and timing views of their routed
# databases, one view a corner
[[macro]]
name = "rac_channel"
lef = "build/rac_channel/rac_channel.lef"
gds = "build/rac_channel/final.gds"
lib = { slow = "build/rac_channel/rac_channel_ss.lib", typical = "build/rac_channel/rac_channel_tt.lib", fast = "build/rac_channel/rac_channel_ff.lib" }

[[macro]]
name = "rac_sched"
lef = "build/rac_sched/rac_sched.lef"
gds = "build/rac_sched/final.gds"
lib = { slow = "build/rac_sched/rac_sched_ss.lib", typical = "build/rac_sched/rac_sched_tt.lib", fast = "build/rac_sched/rac_sched_ff.lib" }

# The bump sites that the grid stage writes must be the ones committed here
[[rebuilt]]
committed = "signoff/rac_top_power.toml"
built = "build/rac_top/bumps.toml"

[[mode]]
name = "func"
sdc = ["constraints/rac_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rac_top_shift.sdc"]

# Port budgets beyond the locked ones: scan pins in both modes (a small outside
# delay in the functional mode, where scan_en is 0), the interrupt, and the
# functional budgets kept in shift mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.100]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "irq"
output_ns = [0.0, 1.0]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "frame_sync"
modes = ["shift"]
input_ns = [0.0, 0.370]

[[timing.port]]
name = "client*"
modes = ["shift"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.305]

[[timing.port]]
name = "line_*"
modes = ["shift"]
output_ns = [0.0, 0.305]

# HTRANS[0] tells SEQ from NONSEQ and BUSY from IDLE. The slave takes every
# transfer alike and ignores BUSY as it does IDLE, so bit 1 is enough.
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "single transfers and bursts are handled alike, so only HTRANS[1] (a transfer, NONSEQ or SEQ) is read"

# Crossings between fabric_clk and clk, and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.access_req", "u_cdc.access_ack", "u_cdc.event_req", "u_cdc.event_ack", "u_cdc.pending", "u_cdc.cal_complete", "u_swap.q[1]", "u_timer.hold", "u_timer.locked", "u_timer.slip"]
reason = "four-phase request and acknowledge of the register access and of the interrupt events, and the main domain's status levels, each into a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.u_main.meta", "u_reset_sync.u_main.rst_out_n"]
gated_by = ["u_reset_sync.u_main.g_min.history", "u_reset_sync.u_main.rst_out_n"]
reason = "asserted at once and released through the main domain's two-stage reset synchronizer; the release also waits until the reset is eight cycles old, which the synchronizer's own history of its output decides"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_reset_sync.u_fabric.meta", "u_reset_sync.u_fabric.rst_out_n"]
reason = "asserted at once and released through the fabric domain's two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.u_main.rst_out_n"]
reason = "the main domain's reset reaches the fabric domain through a reset synchronizer of its own, so that a register access gets ERROR while the main domain is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.payload_addr", "u_cdc.payload_write", "u_cdc.payload_wdata", "u_cdc.payload_cfg"]
reason = "the access payload is loaded before the request rises and held until the acknowledge is seen; the main side copies it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.resp_rdata", "u_cdc.resp_error"]
reason = "the response is loaded with the acknowledge's rise and has no reset, so it holds until the next access is executed, which waits for the request to fall and rise again; the fabric side copies it on the synchronized acknowledge"

# In the functional mode scan_en is 0, so no flop selects its scan input and
# the tester holds the scan pins; shift mode times them
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan inputs are held by the tester and selected by no flop while scan_en is 0"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched by location after global placement"
