# Ilminster-LRC release 1.5 sign-off configuration: the metal-only change of release 1.4

include = "signoff/ilminster_lrc.limits.toml"
design = "$build/change/design.json"
patience = 3

# Build folder, which a trial can replace (-D build=FOLDER)
[vars]
build = "build"

# The change's RTL and bench are the sources of release 1.4 with the patches in eco/, copied by
# make. The synthesized netlist is the change's, and the layout that of the metal-only stage.
[files]
synth = "$build/change/synth/ilminster_lrc.v"
def = "$build/change/final/ilminster_lrc.def"
gds = "$build/change/final/ilminster_lrc.gds"

# A part whose base layers were made from release 1.4 takes the change with new masks for M1 to
# M5 and V1 to V4 alone. make rebuilds release 1.4 and checks its checksums before this comparison.
[frozen]
start = "$build/final/ilminster_lrc.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
reason = "release 1.5 is made in the metal layers alone on the release 1.4 layout: every cell, fill and tap keeps its master and place, the spare gates are wired on M1 to M5, and M6 to M9 with V5 to V8 stay those of release 1.4"

# Targets of the change
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Nets of the patch: new nets, the tapped nets and the nets that let go of a pin
[[goal]]
figure = "nets_rerouted"
max = 49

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

# Bit 0 of each response stays OKAY's 0
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "a response is OKAY (2'b00) or SLVERR (2'b10), so bit 0 is always 0 (interface specification, Registers)"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "registers sit at word addresses and every writable field lies in bits 15:0, so the low address bits and the upper write lanes are never read (interface specification, Registers)"
