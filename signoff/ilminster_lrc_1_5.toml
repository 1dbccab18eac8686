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
max = 54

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

# Faults planted for the own checks of the changed layout. Each command names the stage file that
# it reads with make's -o, so that a changed copy is checked as it is and never rebuilt.
[[fault]]
name = "change_slow_clock_leaf_func"
build = "python3 tests/faults/slow_nets.py build/change/final/ilminster_lrc.spef --nets '^clknet_leaf_[0-9]+_core_clk_array$' --first --factor 10"
command = "CLOCK_TREE_THREADS=3 make THREADS=3 FINAL=build/change/final/ilminster_lrc CHECKS=build/change/checks -o build/change/final/ilminster_lrc.gds check-clock-func"
says = "clock_tree: FAIL"
release = true
needs = ["build/change/final/ilminster_lrc.def", "build/change/final/ilminster_lrc.spef"]

[[fault]]
name = "change_slow_clock_leaf_shift"
build = "python3 tests/faults/slow_nets.py build/change/final/ilminster_lrc.spef --nets '^clknet_leaf_[0-9]+_core_clk_array$' --first --factor 10"
command = "CLOCK_TREE_THREADS=3 make THREADS=3 FINAL=build/change/final/ilminster_lrc CHECKS=build/change/checks -o build/change/final/ilminster_lrc.gds check-clock-shift"
says = "clock_tree: FAIL"
release = true
needs = ["build/change/final/ilminster_lrc.def", "build/change/final/ilminster_lrc.spef"]

[[fault]]
name = "change_clock_tree_not_release_1_4"
build = "sed -i 's/result func slow insertion [0-9.]*/result func slow insertion 299.99/' build/change/checks/clock_tree/func_slow.log"
command = "make change-clock-compare"
says = "FAIL clock tree of the change differs from release 1.4's in func at slow"
needs = ["build/checks/clock_tree/func_slow.log", "build/change/checks/clock_tree/func_slow.log"]

[[fault]]
name = "change_slow_horner_loop"
build = "python3 tests/faults/slow_nets.py build/change/final/ilminster_lrc.spef --instances '^u_syndrome_array\\.g_slice\\[4\\]\\.u_slice\\.accumulator\\[(1[6-9]|2[0-9]|3[01])\\]' --pins D,QN --factor 10"
command = "make THREADS=3 FINAL=build/change/final/ilminster_lrc CHECKS=build/change/checks -o build/change/final/ilminster_lrc.gds check-accumulator-loops"
says = "FAIL syndrome slice 4 lane 1: setup slack"
needs = ["build/change/final/ilminster_lrc.odb", "build/change/final/ilminster_lrc.spef"]

[[fault]]
name = "change_slvt_over_share"
build = "python3 tests/faults/slvt_cells.py build/change/final/ilminster_lrc.v"
command = "make FINAL=build/change/final/ilminster_lrc CHECKS=build/change/checks -o build/change/final/ilminster_lrc.gds check-vt"
says = "is over 35.00%"
needs = ["build/change/final/ilminster_lrc.v"]

[[fault]]
name = "change_cells_placed_twice"
build = "python3 tests/faults/extra_cells.py build/change/final/ilminster_lrc.def"
command = "make FINAL=build/change/final/ilminster_lrc CHECKS=build/change/checks -o build/change/final/ilminster_lrc.gds check-utilization"
says = "outside the tolerance"
needs = ["build/change/final/ilminster_lrc.def"]

[[fault]]
name = "change_scan_enable_tied_low"
build = "python3 tests/faults/tie_scan_enable.py build/change/final/ilminster_lrc.v"
command = "make FINAL=build/change/final/ilminster_lrc CHECKS=build/change/checks -o build/change/final/ilminster_lrc.gds check-scan"
says = "scan_shift: bench FAIL"
needs = ["build/change/final/ilminster_lrc.v"]

[[fault]]
name = "change_write_response_reset_rtl"
build = "patch -p1 -d build/change/source < tests/faults/bvalid_reset.patch"
command = "make CHECK_DESIGN=build/change/design.json CHECKS=build/change/checks check-reset-rtl"
says = "reset_x: bench FAIL"

[[fault]]
name = "change_write_response_reset_netlist"
build = "python3 tests/faults/unreset_register.py build/change/final/ilminster_lrc.v"
command = "make FINAL=build/change/final/ilminster_lrc CHECKS=build/change/checks -o build/change/final/ilminster_lrc.gds check-reset-netlist"
says = "reset_x: bench FAIL"
needs = ["build/change/final/ilminster_lrc.v"]

[[fault]]
name = "change_hold_cells_over_limit"
build = "FAULT_DB=build/change/final/ilminster_lrc.odb make THREADS=3 layout-script SCRIPT=tests/faults/extra_hold_cells.tcl"
command = "make THREADS=3 FINAL=build/change/final/ilminster_lrc CHECKS=build/change/checks -o build/change/final/ilminster_lrc.gds check-hold-cells"
says = "over the limit of 1600"
needs = ["build/change/final/ilminster_lrc.odb"]

[[fault]]
name = "change_bank_turned"
build = "python3 tests/faults/flip_bank.py build/change/final/ilminster_lrc.def"
command = "make THREADS=3 -o build/change/final/ilminster_lrc.gds change-check"
says = "FAIL  column 1"
needs = ["build/change/final/ilminster_lrc.def"]

[[fault]]
name = "change_pin_moved"
build = "python3 tests/faults/move_pin.py build/change/final/ilminster_lrc.def"
command = "make THREADS=3 -o build/change/final/ilminster_lrc.gds change-check"
says = "FAIL  pins as in pins.csv"
needs = ["build/change/final/ilminster_lrc.def"]

[[fault]]
name = "change_die_grown"
build = "python3 tests/faults/grow_die.py build/change/final/ilminster_lrc.def"
command = "make THREADS=3 -o build/change/final/ilminster_lrc.gds change-check"
says = "FAIL  die"
needs = ["build/change/final/ilminster_lrc.def"]

[[fault]]
name = "change_inverted_output_bit"
build = "python3 tests/faults/swap_gate.py build/change/final/ilminster_lrc.v"
command = "EQUIVALENCE_THREADS=3 make -o build/change/final/ilminster_lrc.gds change-equivalence"
says = "equivalence: FAIL"
release = true
needs = ["build/change/final/ilminster_lrc.v", "build/change/synth/ilminster_lrc.v", "build/change/synth/stages"]

[[fault]]
name = "change_start_not_release_1_4"
build = "python3 tests/faults/move_cell.py build/final/ilminster_lrc.def"
command = "make -o build/final/ilminster_lrc.gds release-1-4-check"
says = "The rebuilt release 1.4 differs from the release 1.4 layout"
needs = ["build/final/ilminster_lrc.def", "build/final/ilminster_lrc.v"]

[[fault]]
name = "change_pin_off_held_net"
build = "cp tests/cases/metal_edits_held.txt build/change/patch/edits.txt"
command = "make THREADS=3 -o build/change/patch/edits.txt build/change/route/patched.def"
says = "nets that lose a pin reach above M5"
release = true
needs = ["build/final/ilminster_lrc.def", "build/final/ilminster_lrc.v", "build/change/patch/edits.txt"]
