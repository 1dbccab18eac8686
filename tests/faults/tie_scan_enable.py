#!/usr/bin/env python3
# Deliberate fault: a scan flop out of shift
#
# Plants a deliberate test fault in a copy of the build. The scan enable of one flop of the
# final netlist is tied low, so that in shift it takes its functional input. The write-ready
# register is chosen because its input cone is small, which keeps the shift simulation short.

import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/final/ilminster_lrc.v"
name = sys.argv[2] if len(sys.argv) > 2 else r"\u_regs.wready_q"
with open(path) as handle:
    text = handle.read()

# Tie the flop's SE low
flop = re.search(r"^\s*SDF\w+\s+(" + re.escape(name) + r"\S*)\s+\((.*?)\);", text, flags=re.S | re.M)
if flop is None:
    sys.exit(f"fault: no scan flop {name} in {path}")
body = re.sub(r"\.SE\([^)]*\)", ".SE(1'b0)", flop.group(2), count=1)
if body == flop.group(2):
    sys.exit(f"fault: {flop.group(1)} has no SE pin")

text = text[:flop.start(2)] + body + text[flop.end(2):]
with open(path, "w") as handle:
    handle.write(text)
print(f"fault: scan enable of {flop.group(1)} in {path} tied low")
