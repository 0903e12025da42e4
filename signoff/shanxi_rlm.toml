include = "signoff/shanxi_rlm.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/shanxi_rlm.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/shanxi_rlm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shanxi_rlm_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# POWER
[power]
workload = "test=workload"
