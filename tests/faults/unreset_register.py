#!/usr/bin/env python3
# Deliberate fault: a control register without its reset
#
# Plants a deliberate test fault in a copy of the build. The write response register of the
# final netlist takes its own inverted output as its next state, so reset no longer clears it.

import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/final/ilminster_lrc.v"
name = sys.argv[2] if len(sys.argv) > 2 else r"\u_regs.bvalid_q"
with open(path) as handle:
    text = handle.read()

# Feed the register's QN back into its D
flop = re.search(r"^\s*\w+\s+(" + re.escape(name) + r"\S*)\s+\((.*?)\);", text, flags=re.S | re.M)
if flop is None:
    sys.exit(f"fault: no register {name} in {path}")
output = re.search(r"\.QN\(([^)]*)\)", flop.group(2))
if output is None:
    sys.exit(f"fault: {flop.group(1)} has no QN")
body = re.sub(r"\.D\([^)]*\)", lambda match: f".D({output.group(1)})", flop.group(2), count=1)

text = text[:flop.start(2)] + body + text[flop.end(2):]
with open(path, "w") as handle:
    handle.write(text)
print(f"fault: {flop.group(1)} in {path} now toggles on its own output, and reset no longer clears it")
