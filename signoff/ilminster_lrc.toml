# Ilminster-LRC sign-off configuration

include = "signoff/ilminster_lrc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/ilminster_lrc.v"
def = "build/final/ilminster_lrc.def"
gds = "build/final/ilminster_lrc.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Memories, with the project's own models
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# Power workload
[power]
workload = "test=workload"
