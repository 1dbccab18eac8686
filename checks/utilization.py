#!/usr/bin/env python3
# Placed utilization and outline aspect ratio

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402


def fail(message):
    print(f"utilization: {message}")
    print("utilization: FAIL")
    sys.exit(1)


def read_lef_sizes(paths):
    """Read each macro's class and size, and each site's size, from LEF files."""
    masters, sites = {}, {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"LEF {path} does not exist")
        with netlist.open_text(path) as handle:
            text = handle.read()
        for block in re.finditer(r"^[ \t]*MACRO[ \t]+(\S+)[ \t]*$(.*?)^\s*END\s+\1\b", text, flags=re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", block.group(2), flags=re.M)
            kind = re.search(r"^\s*CLASS\s+([A-Z]+)(\s+[A-Z]+)?\s*;", block.group(2), flags=re.M)
            if size is None or kind is None:
                fail(f"{path}: macro {block.group(1)} has no SIZE or CLASS")
            masters[block.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": (kind.group(1) + (kind.group(2) or "")).strip(),
            }
        for block in re.finditer(r"^[ \t]*SITE[ \t]+(\S+)[ \t]*$(.*?)^\s*END\s+\1\b", text, flags=re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block.group(2))
            if size:
                sites[block.group(1)] = (float(size.group(1)), float(size.group(2)))
    return masters, sites


parser = argparse.ArgumentParser(description="Utilization (standard cells and macros over the core) and outline aspect ratio of a DEF.")
parser.add_argument("def_file", help="placed or floorplanned DEF")
parser.add_argument("lefs", nargs="+", help="technology, cell and macro LEF files")
parser.add_argument("--utilization", type=float, required=True, help="target utilization, percent")
parser.add_argument("--aspect", type=float, required=True, help="target outline width over height")
parser.add_argument("--tolerance", type=float, required=True,
                    help="allowed deviation from each target, percent of that target")
args = parser.parse_args()

if not os.path.isfile(args.def_file):
    fail(f"DEF {args.def_file} does not exist")

# Read the libraries and the layout
print(f"utilization: reading {len(args.lefs)} LEF files")
masters, sites = read_lef_sizes(args.lefs)
print(f"utilization: reading {args.def_file}")
try:
    components, text = netlist.read_def_components(args.def_file)
except (netlist.ParseError, OSError) as error:
    fail(str(error))

units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, flags=re.M)
die = re.search(r"^\s*DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, flags=re.M)
if units is None or die is None:
    fail("DEF has no UNITS or DIEAREA")
scale = float(units.group(1))
points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
die_width = (max(x for x, _ in points) - min(x for x, _ in points)) / scale
die_height = (max(y for _, y in points) - min(y for _, y in points)) / scale

# Take the core as the box around every row, since DEF does not record it
rows = re.findall(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, flags=re.M)
if not rows:
    fail("DEF has no rows")
left = bottom = float("inf")
right = top = float("-inf")
for site, x, y, _, count_x, count_y, step_x, step_y in rows:
    if site not in sites:
        fail(f"site {site} is in no LEF")
    site_width, site_height = sites[site]
    x, y = int(x) / scale, int(y) / scale
    width = (int(count_x) - 1) * int(step_x) / scale + site_width
    height = (int(count_y) - 1) * int(step_y) / scale + site_height
    left, bottom = min(left, x), min(bottom, y)
    right, top = max(right, x + width), max(top, y + height)
core_width, core_height = right - left, top - bottom
core_area = core_width * core_height

# Sum the areas by kind
areas = {"logic": 0.0, "tap": 0.0, "decap": 0.0, "fill": 0.0, "macro": 0.0}
counts = dict.fromkeys(areas, 0)
unplaced = 0
for component in components:
    master = masters.get(component["master"])
    if master is None:
        fail(f"{component['name']}: master {component['master']} is in no LEF")
    name = component["master"]
    if master["class"].startswith("BLOCK"):
        kind = "macro"
    elif master["class"] == "CORE WELLTAP" or name.startswith("TAPCELL"):
        kind = "tap"
    elif name.startswith("DECAP"):
        kind = "decap"
    elif master["class"] == "CORE SPACER" or name.startswith("FILLER"):
        kind = "fill"
    else:
        kind = "logic"
    areas[kind] += master["width"] * master["height"]
    counts[kind] += 1
    if component["status"] not in ("PLACED", "FIXED", "COVER"):
        unplaced += 1

print(f"utilization: die {die_width:.3f} x {die_height:.3f} um, core {core_width:.3f} x {core_height:.3f} um ({core_area:.1f} um2)")
for kind in areas:
    print(f"utilization: {kind:<6} {counts[kind]:>8} instances {areas[kind]:>12.1f} um2 {100 * areas[kind] / core_area:>7.2f}% of the core")
if unplaced:
    print(f"utilization: {unplaced} instances are not placed yet, and count at their size")
if counts["logic"] == 0:
    fail("no standard cells found")

# Judge standard cells with taps and macros, leaving out fill and decap, which only pad free rows
used = areas["logic"] + areas["tap"] + areas["macro"]
utilization = 100 * used / core_area
aspect = die_width / die_height
core_aspect = core_width / core_height
print(f"utilization: cells, taps and macros over the core: {utilization:.2f}% (target {args.utilization:.2f}%)")
print(f"utilization: outline aspect {aspect:.4f} (target {args.aspect:.4f}), core aspect {core_aspect:.4f}")

failed = False
for label, measured, target in (("utilization", utilization, args.utilization), ("aspect ratio", aspect, args.aspect)):
    deviation = 100 * abs(measured / target - 1)
    verdict = "within" if deviation <= args.tolerance else "outside"
    print(f"utilization: {label} is {deviation:.2f}% from its target, {verdict} the tolerance of {args.tolerance:.2f}%")
    failed = failed or deviation > args.tolerance
if failed:
    print("utilization: FAIL")
    sys.exit(1)
print("utilization: PASS")
