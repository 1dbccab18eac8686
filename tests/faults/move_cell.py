#!/usr/bin/env python3
# Deliberate fault: a rebuilt release that is not the released layout
#
# Plants a deliberate test fault in a copy of the build. One logic cell of a rebuilt release's
# final DEF is moved one site east, as a rebuild with another tool release or thread count might
# place it.

import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/release_1_1/final/ilminster_lrc.def"
with open(path) as handle:
    text = handle.read()

cell = re.search(r"^(\s*-\s+(\S+)\s+(?!TAPCELL|FILLER|DECAP|fakeram)\S+\s+\+\s+PLACED\s+\(\s*)(-?\d+)(\s+-?\d+\s*\))", text, flags=re.M)
if cell is None:
    sys.exit(f"fault: no placed logic cell in {path}")
moved = int(cell.group(3)) + 54
text = text[:cell.start()] + cell.group(1) + str(moved) + cell.group(4) + text[cell.end():]
with open(path, "w") as handle:
    handle.write(text)
print(f"fault: {cell.group(2)} in {path} moved from x {cell.group(3)} to {moved}")
