#!/usr/bin/env python3
# Control outputs after reset from an unknown state

import argparse
import json
import os
import sys

CHECKS = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ROOT = os.path.dirname(CHECKS)
sys.path.insert(0, CHECKS)
import simulation  # noqa: E402


def say(text):
    print(f"reset_x: {text}")
    sys.stdout.flush()


def fail(text):
    say(text)
    say("FAIL")
    sys.exit(1)


parser = argparse.ArgumentParser(description="Hold both resets for their minimum length from an all-X start and require known control outputs.")
parser.add_argument("view", choices=("rtl", "netlist"), help="simulate the RTL or a netlist")
parser.add_argument("netlist", nargs="?", help="structural Verilog netlist, for the netlist view")
parser.add_argument("--design", default=os.path.join(ROOT, "design.json"),
                    help="design description listing the RTL files and the core clock period")
parser.add_argument("--models", nargs="*", default=[os.path.join(ROOT, "tb/models/fakeram_256x64.sv"),
                                                   os.path.join(ROOT, "tb/models/fakeram7_128x64.sv")],
                    help="SRAM models")
parser.add_argument("--rtl-cells", default=os.path.join(ROOT, "tb/models/kit_cells.sv"),
                    help="models of the kit cells that the RTL places")
parser.add_argument("--out", default="build/checks/reset_x", help="work folder")
args = parser.parse_args()

build_dir = os.path.abspath(os.path.join(args.out, args.view))
os.makedirs(build_dir, exist_ok=True)

# Read the core clock period
if not os.path.isfile(args.design):
    fail(f"{args.design} does not exist")
with open(args.design) as handle:
    design = json.load(handle)
period_ns = next((clock["period_ns"] for clock in design.get("clocks", []) if clock["port"] == "core_clk"), None)
if period_ns is None:
    fail(f"{args.design} gives no period for core_clk")
with open(os.path.join(build_dir, "reset_x_clock.svh"), "w") as handle:
    handle.write(f"localparam real CORE_PERIOD = {period_ns};\n")
say(f"core clock period {period_ns} ns")

# Gather the design files
if args.view == "rtl":
    sources = [os.path.join(ROOT, path) for path in design.get("files", [])]
    if not sources:
        fail(f"{args.design} lists no RTL files")
    sources = [args.rtl_cells] + sources
else:
    if not args.netlist:
        fail("the netlist view needs a netlist")
    say(f"writing cell models into {build_dir}")
    sources = simulation.kit_cell_models(build_dir) + [args.netlist]
for path in args.models + sources:
    if not os.path.isfile(path):
        fail(f"{path} does not exist")

# Simulate
bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "reset_x_tb.sv")
files = args.models + sources + [bench]
say(f"{args.view}: {len(files)} files")
log_path = os.path.join(build_dir, "reset_x.log")
status, output = simulation.run([f"+incdir+{build_dir}"] + files, "reset_x_tb", build_dir, log_path, "reset_x")
say(f"simulation log in {log_path}")
if status != 0:
    fail(f"the simulator ended with status {status}")
if not any(line.startswith("reset_x: bench PASS") for line in output):
    fail("the bench gave no pass")
say("PASS")
