# Scheduler partition
include = "signoff/rac_sched.limits.toml"
design = "designs/rac_sched.json"

[files]
synth = "build/synth/rac_sched/synth.v"
def = "build/rac_sched/final.def"
gds = "build/rac_sched/final.gds"

[[macro]]
name = "fakeram7_256x32"

# The testbench runs the whole top, so it needs the memory of the channels too
[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/rac_sched_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rac_sched_shift.sdc"]

# Port budgets. Scan pins are timed at the shift clock only, and every other
# port meets a top station with 65% of the period.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.4406]
output_ns = [0.0, 0.4406]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# A partition pin that the plan gives every partition, which this one does
# not read
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "every partition has the same scan pins; the scheduler's clock gates take scan_en as their test enable, so test_mode has no load"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched by location after global placement"
