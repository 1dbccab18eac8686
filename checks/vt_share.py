#!/usr/bin/env python3
# SLVT share of standard cells

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402


def fail(message):
    print(f"vt_share: {message}")
    print("vt_share: FAIL")
    sys.exit(1)


def share(count, total):
    return 100.0 * count / total if total else 0.0


parser = argparse.ArgumentParser(description="Share of SLVT cells (_SL) among the standard cells of a netlist or DEF.")
parser.add_argument("design", help="structural Verilog netlist (.v) or DEF (.def)")
parser.add_argument("--max-pct", type=float, default=35.0, help="highest SLVT share allowed, in percent")
parser.add_argument("--top", help="top module of a Verilog netlist with several modules")
args = parser.parse_args()

if not os.path.isfile(args.design):
    fail(f"{args.design} does not exist")

# Count masters
print(f"vt_share: reading {args.design}")
try:
    if args.design.endswith((".def", ".def.gz")):
        components, _ = netlist.read_def_components(args.design)
        counts = {}
        for component in components:
            counts[component["master"]] = counts.get(component["master"], 0) + 1
    else:
        modules = netlist.read_verilog(args.design)
        counts = netlist.flat_masters(modules, netlist.top_module(modules, args.top))
except (netlist.ParseError, OSError) as error:
    fail(str(error))

# Sort into thresholds
by_threshold = {"all": {}, "logic": {}}
others = {}
for master, count in counts.items():
    threshold = netlist.cell_threshold(master)
    if threshold is None:
        others[master] = count
        continue
    for group in ("all", "logic"):
        if group == "logic" and netlist.is_physical_only(master):
            continue
        by_threshold[group][threshold] = by_threshold[group].get(threshold, 0) + count

for master, count in sorted(others.items()):
    print(f"vt_share: not a standard cell, left out: {master} x {count}")

print(f"vt_share: {'cells':<44} {'total':>8} {'R':>8} {'L':>8} {'SL':>8} {'SLVT %':>8}")
labels = {
    "all": "every standard cell (with tap, fill, decap)",
    "logic": "standard cells without physical-only cells",
}
for group in ("all", "logic"):
    tally = by_threshold[group]
    total = sum(tally.values())
    print(f"vt_share: {labels[group]:<44} {total:>8} {tally.get('R', 0):>8} {tally.get('L', 0):>8} "
          f"{tally.get('SL', 0):>8} {share(tally.get('SL', 0), total):>8.2f}")

# Judge the cells that carry logic, since fill and decap only pad the count
logic_total = sum(by_threshold["logic"].values())
if logic_total == 0:
    fail("no standard cells found")
slvt_pct = share(by_threshold["logic"].get("SL", 0), logic_total)
print(f"vt_share: judged on standard cells without tap, fill and decap: {slvt_pct:.2f}% SLVT, limit {args.max_pct:.2f}%")
if slvt_pct > args.max_pct:
    fail(f"SLVT share {slvt_pct:.2f}% is over {args.max_pct:.2f}%")
print("vt_share: PASS")
