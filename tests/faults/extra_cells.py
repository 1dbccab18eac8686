#!/usr/bin/env python3
# Deliberate fault: the placement over its utilization
#
# Plants a deliberate test fault in a copy of the build. Every logic cell of the final DEF is
# placed a second time beside itself, as if the netlist had been read twice.

import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/final/ilminster_lrc.def"
with open(path) as handle:
    text = handle.read()

section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, flags=re.S | re.M)
if section is None:
    sys.exit(f"fault: {path} has no COMPONENTS section")

# Copy every component that is no macro, tap, fill or decap
records = [record + ";" for record in section.group(2).split(";") if record.strip()]
physical = re.compile(r"^\s*-\s+\S+\s+(TAPCELL|FILLER|DECAP|fakeram)")
copies = []
for record in records:
    if physical.match(record):
        continue
    copies.append(re.sub(r"^(\s*-\s+)(\S+)", r"\1\2_copy", record, count=1))

count = int(section.group(1)) + len(copies)
body = section.group(2) + "".join(copies).lstrip("\n") + "\n"
text = text[:section.start()] + f"COMPONENTS {count} ;\n" + body + text[section.end(2):]
with open(path, "w") as handle:
    handle.write(text)
print(f"fault: {len(copies)} logic cells of {path} placed twice")
if not copies:
    sys.exit(1)
