#!/usr/bin/env python3
# Deliberate fault: an inverted output bit
#
# Plants a deliberate test fault in a copy of the build. The buffer that drives bit 0 of the
# output stream in the change stage's netlist becomes an inverter of the same drive.

import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/eco/ilminster_lrc.v"
port = sys.argv[2] if len(sys.argv) > 2 else "m_axis_tdata[0]"
with open(path) as handle:
    text = handle.read()

# Find the buffer on the port
driver = re.search(r"^(\s*)BUF(x\d+)(_ASAP7_75t_[A-Z]+\s+\S+\s+\(\.A\([^)]*\),\s*\.Y\(" + re.escape(port) + r"\)\);)",
                   text, flags=re.M)
if driver is None:
    sys.exit(f"fault: no buffer drives {port} in {path}")
text = text[:driver.start()] + f"{driver.group(1)}INV{driver.group(2)}{driver.group(3)}" + text[driver.end():]
with open(path, "w") as handle:
    handle.write(text)
print(f"fault: the buffer on {port} in {path} is now an inverter (INV{driver.group(2)})")
