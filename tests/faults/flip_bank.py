#!/usr/bin/env python3
# Deliberate fault: a stripe buffer bank turned round
#
# Plants a deliberate test fault in a copy of the build. The first bank of the placed DEF is
# mirrored back to R0, so that its pins face away from its channel.

import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/place/ilminster_lrc.def"
with open(path) as handle:
    text = handle.read()

bank = re.search(r"^(\s*-\s+(\S+)\s+fakeram_256x64\s+\+\s+FIXED\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)FN(\s*;)", text, flags=re.M)
if bank is None:
    sys.exit(f"fault: no mirrored bank in {path}")
text = text[:bank.start()] + bank.group(1) + "N" + bank.group(3) + text[bank.end():]
with open(path, "w") as handle:
    handle.write(text)
print(f"fault: {bank.group(2)} in {path} turned from MY to R0")
