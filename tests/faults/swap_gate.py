#!/usr/bin/env python3
# Deliberate fault: one gate of the wrong function
#
# Plants a deliberate test fault in a copy of the build. One XOR gate of the syndrome array in
# the change stage's netlist becomes an XNOR, which inverts one term of a Horner sum.

import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/eco/ilminster_lrc.v"
with open(path) as handle:
    text = handle.read()

gate = re.search(r"^(\s*)XOR2(x\w+)(\s+\S+)(\s+\(\.A\(\\u_syndrome_array)", text, flags=re.M)
if gate is None:
    sys.exit(f"fault: no XOR gate of the syndrome array in {path}")
text = text[:gate.start()] + f"{gate.group(1)}XNOR2{gate.group(2)}{gate.group(3)}{gate.group(4)}" + text[gate.end():]
with open(path, "w") as handle:
    handle.write(text)
print(f"fault: {gate.group(3).strip()} in {path} changed from XOR2 to XNOR2")
