#!/usr/bin/env python3
# Deliberate fault: SLVT over its share
#
# Plants a deliberate test fault in a copy of the build. Every other LVT cell of the final
# netlist is renamed to its SLVT twin, which puts about half of the cells on SLVT.

import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/final/ilminster_lrc.v"
with open(path) as handle:
    lines = handle.readlines()

# Rename every other LVT instance
cell = re.compile(r"^(\s*\w+)_ASAP7_75t_L(\s)")
renamed = 0
seen = 0
for number, line in enumerate(lines):
    match = cell.match(line)
    if not match:
        continue
    seen += 1
    if seen % 2 == 0:
        lines[number] = cell.sub(r"\1_ASAP7_75t_SL\2", line, count=1)
        renamed += 1

with open(path, "w") as handle:
    handle.writelines(lines)
print(f"fault: {renamed} of {seen} LVT cells of {path} renamed to SLVT")
if renamed == 0:
    sys.exit(1)
