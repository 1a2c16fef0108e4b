# Channel partition, four copies in rac_top
include = "signoff/rac_channel.limits.toml"
design = "designs/rac_channel.json"

[files]
synth = "build/synth/rac_channel/synth.v"
def = "build/rac_channel/final.def"
gds = "build/rac_channel/final.gds"

[[macro]]
name = "fakeram_256x64"

# The testbench runs the whole top, so it needs the memory of the scheduler too
[[macro]]
name = "fakeram7_256x32"

[[mode]]
name = "func"
sdc = ["constraints/rac_channel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rac_channel_shift.sdc"]

# Port budgets. Scan pins are timed at the shift clock only. The client pins
# carry the top's budgets (270 ps in, 305 ps out) plus the 20 ps of the top's
# port buffer and wire down to the channel edge, as the channel's functional
# constraints derive them; those time the inputs 10 ps tighter and give them
# a hold window of -30 ps on top. Every other port meets a top station with
# 65% of the period.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "client_*"
input_ns = [0.0, 0.290]
output_ns = [0.0, 0.325]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.4406]
output_ns = [0.0, 0.4406]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Partition pins that the plan gives every partition, which this one does
# not read
[[allow]]
what = "unread_input"
names = ["sf_start", "test_mode"]
reason = "every partition has the same superframe broadcast and scan pins; the channel acts on commit alone, and its clock gates take scan_en as their test enable, so test_mode has no load"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched by location after global placement"
