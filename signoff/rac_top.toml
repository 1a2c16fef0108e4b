# Top level with the four channel copies and the scheduler
include = "signoff/rac_top.limits.toml"
design = "designs/rac_top.json"

[files]
synth = "build/synth/rac_top/synth.v"
def = "build/rac_top/final.def"
gds = "build/rac_top/final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[mode]]
name = "func"
sdc = ["constraints/rac_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rac_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched by location after global placement"
