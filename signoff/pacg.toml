include = "signoff/pacg.limits.toml"
design = "design.json"

[files]
synth = "build/synth/pacg.v"
def = "build/backend/final.def"
gds = "build/backend/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pacg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pacg_shift.sdc"]

# MEMORIES
[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"
