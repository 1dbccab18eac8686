# Ilminster-LRC sign-off configuration

include = "signoff/ilminster_lrc.limits.toml"
design = "design.json"
patience = 3

# Build folder, which a trial layout can replace (-D build=FOLDER)
[vars]
build = "build"

[files]
synth = "$build/synth/ilminster_lrc.v"
def = "$build/final/ilminster_lrc.def"
gds = "$build/final/ilminster_lrc.gds"

# Every release since 1.3 is laid out inside the outline and pins of release 1.3, so chip
# integration keeps its abstract. make signoff rebuilds the release 1.3 layout and checks its
# checksums before this comparison.
[frozen]
start = "$build/release_1_3/final/ilminster_lrc.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.6 lays its RTL out from synthesis at 588 ps, so its cells and placement differ from release 1.3's by design, while the ports, pin shapes, pin order and outline that the abstract holds stay those of release 1.3"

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

# Faults planted for the own checks. Each command names the stage file that it reads with
# make's -o, so that a changed copy is checked as it is and never rebuilt.
[[fault]]
name = "slow_clock_leaf_func"
build = "python3 tests/faults/slow_nets.py build/final/ilminster_lrc.spef --nets '^clknet_leaf_[0-9]+_core_clk_array$' --first --factor 10"
command = "CLOCK_TREE_THREADS=3 make THREADS=3 -o build/final/ilminster_lrc.gds check-clock-func"
says = "clock_tree: FAIL"
release = true
needs = ["build/final/ilminster_lrc.def", "build/final/ilminster_lrc.spef"]

[[fault]]
name = "slow_clock_leaf_shift"
build = "python3 tests/faults/slow_nets.py build/final/ilminster_lrc.spef --nets '^clknet_leaf_[0-9]+_core_clk_array$' --first --factor 10"
command = "CLOCK_TREE_THREADS=3 make THREADS=3 -o build/final/ilminster_lrc.gds check-clock-shift"
says = "clock_tree: FAIL"
release = true
needs = ["build/final/ilminster_lrc.def", "build/final/ilminster_lrc.spef"]

[[fault]]
name = "slow_horner_loop"
build = "python3 tests/faults/slow_nets.py build/final/ilminster_lrc.spef --instances '^u_syndrome_array\\.g_slice\\[4\\]\\.u_slice\\.accumulator\\[(1[6-9]|2[0-9]|3[01])\\]' --pins D,QN --factor 10"
command = "make THREADS=3 -o build/final/ilminster_lrc.gds check-accumulator-loops"
says = "FAIL syndrome slice 4 lane 1: setup slack"
needs = ["build/final/ilminster_lrc.odb", "build/final/ilminster_lrc.spef"]

[[fault]]
name = "slvt_over_share"
build = "python3 tests/faults/slvt_cells.py build/final/ilminster_lrc.v"
command = "make -o build/final/ilminster_lrc.gds check-vt"
says = "is over 35.00%"
needs = ["build/final/ilminster_lrc.v"]

[[fault]]
name = "cells_placed_twice"
build = "python3 tests/faults/extra_cells.py build/final/ilminster_lrc.def"
command = "make -o build/final/ilminster_lrc.gds check-utilization"
says = "outside the tolerance"
needs = ["build/final/ilminster_lrc.def"]

[[fault]]
name = "scan_enable_tied_low"
build = "python3 tests/faults/tie_scan_enable.py build/final/ilminster_lrc.v"
command = "make -o build/final/ilminster_lrc.gds check-scan"
says = "scan_shift: bench FAIL"
needs = ["build/final/ilminster_lrc.v"]

[[fault]]
name = "write_response_reset_rtl"
build = "patch -p1 < tests/faults/bvalid_reset.patch"
command = "make check-reset-rtl"
says = "reset_x: bench FAIL"

[[fault]]
name = "write_response_reset_netlist"
build = "python3 tests/faults/unreset_register.py build/final/ilminster_lrc.v"
command = "make -o build/final/ilminster_lrc.gds check-reset-netlist"
says = "reset_x: bench FAIL"
needs = ["build/final/ilminster_lrc.v"]

[[fault]]
name = "bank_turned"
build = "python3 tests/faults/flip_bank.py build/place/ilminster_lrc.def"
command = "make THREADS=3 -o build/place/ilminster_lrc.odb check"
says = "FAIL  column 1"
needs = ["build/place/ilminster_lrc.def"]

[[fault]]
name = "pin_moved"
build = "python3 tests/faults/move_pin.py build/place/ilminster_lrc.def"
command = "make THREADS=3 -o build/place/ilminster_lrc.odb check"
says = "FAIL  pins as in pins.csv"
needs = ["build/place/ilminster_lrc.def"]

[[fault]]
name = "die_grown"
build = "python3 tests/faults/grow_die.py build/place/ilminster_lrc.def"
command = "make THREADS=3 -o build/place/ilminster_lrc.odb check"
says = "FAIL  die"
needs = ["build/place/ilminster_lrc.def"]

[[fault]]
name = "release_1_3_not_released"
build = "python3 tests/faults/move_cell.py build/release_1_3/final/ilminster_lrc.def"
command = "make release-1-3-check"
says = "The rebuilt release 1.3 differs from the release 1.3 layout"
needs = ["build/release_1_3/final/ilminster_lrc.def", "build/release_1_3/final/ilminster_lrc.v"]

[[fault]]
name = "inverted_output_bit"
build = "python3 tests/faults/swap_gate.py build/eco/ilminster_lrc.v"
command = "EQUIVALENCE_THREADS=3 make -o build/eco/ilminster_lrc.v equivalence"
says = "equivalence: FAIL"
release = true
needs = ["build/eco/ilminster_lrc.v", "build/synth/ilminster_lrc.v", "build/synth/stages"]

[[fault]]
name = "weak_gate_over_slew"
build = "FAULT_DB=build/route/ilminster_lrc.odb make THREADS=3 layout-script SCRIPT=tests/faults/weak_driver.tcl"
command = "make THREADS=3 -o build/route/ilminster_lrc.odb eco"
says = "ECO: still over"
release = true
needs = ["build/route/ilminster_lrc.odb"]

[[fault]]
name = "hold_cells_over_limit"
build = "FAULT_DB=build/final/ilminster_lrc.odb make THREADS=3 layout-script SCRIPT=tests/faults/extra_hold_cells.tcl"
command = "make THREADS=3 -o build/final/ilminster_lrc.gds check-hold-cells"
says = "over the limit of 1600"
needs = ["build/final/ilminster_lrc.odb"]

[[fault]]
name = "late_sram_gate_enable"
patch = "tests/faults/late_sram_gate_enable.patch"
command = "make --no-print-directory gate-checks GATE_RUNS=test=workload"
says = "SRAM gate checks"

[[fault]]
name = "late_holding_gate_enable"
patch = "tests/faults/late_holding_gate_enable.patch"
command = "make --no-print-directory gate-checks GATE_RUNS=test=workload"
says = "Register gate checks"
