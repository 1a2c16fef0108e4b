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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched by location after global placement"
