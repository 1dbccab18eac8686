#!/usr/bin/env python3
# Deliberate fault: a die larger than the outline
#
# Plants a deliberate test fault in a copy of the build. The die of the placed DEF is made one
# micron taller, as if the outline had been derived again from a new synthesis.

import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/place/ilminster_lrc.def"
with open(path) as handle:
    text = handle.read()

die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, flags=re.M)
if die is None:
    sys.exit(f"fault: no rectangular die in {path}")
x0, y0, x1, y1 = (int(value) for value in die.groups())
text = text[:die.start()] + f"DIEAREA ( {x0} {y0} ) ( {x1} {y1 + 1000} ) ;" + text[die.end():]
with open(path, "w") as handle:
    handle.write(text)
print(f"fault: die of {path} raised from {y1} to {y1 + 1000}")
