#!/usr/bin/env python3
# Deliberate fault: a pin off its place
#
# Plants a deliberate test fault in a copy of the build. One pin of the placed DEF is moved
# one M4 track north, so that it no longer stands where the pin table puts it.

import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/place/ilminster_lrc.def"
name = sys.argv[2] if len(sys.argv) > 2 else "m_axis_tdata[0]"
with open(path) as handle:
    text = handle.read()

pin = re.search(r"^(\s*-\s+" + re.escape(name) + r"\s.*?\+\s+PLACED\s+\(\s*-?\d+\s+)(-?\d+)(\s*\))", text, flags=re.M | re.S)
if pin is None:
    sys.exit(f"fault: no placed pin {name} in {path}")
moved = int(pin.group(2)) + 48
text = text[:pin.start()] + pin.group(1) + str(moved) + pin.group(3) + text[pin.end():]
with open(path, "w") as handle:
    handle.write(text)
print(f"fault: pin {name} in {path} moved from y {pin.group(2)} to {moved}")
