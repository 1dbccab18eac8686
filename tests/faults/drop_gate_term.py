#!/usr/bin/env python3
# Deliberate fault: a clock gate enable without one of its terms
#
# Plants a deliberate test fault in a copy of the RTL under build/faults and runs a gate check
# runner on the copy. One term is taken out of the assignment of a gate's enable, so the gate
# stays closed in the cycles that only that term covers. The script passes only when the runner
# fails on its gate property.

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--module", required=True, help="module that assigns the enable")
parser.add_argument("--enable", required=True, help="the enable signal, as assigned in that module")
parser.add_argument("--term", required=True, help="the term to take out, as written in the assignment")
parser.add_argument("--runner", default="tb/gate_checks.sh", help="check runner, relative to the repository")
parser.add_argument("--expect", default="Register gate checks", help="message of the property that must fail")
parser.add_argument("--out", help="folder of the copy (default build/faults/drop_MODULE_ENABLE)")
parser.add_argument("runs", nargs="*", help="runs passed to the runner")
options = parser.parse_args()

root = Path(__file__).resolve().parents[2]
copy = Path(options.out).resolve() if options.out else root / "build" / "faults" / f"drop_{options.module}_{options.enable}"

# Copy the sources that the runner reads
if copy.exists():
    shutil.rmtree(copy)
for folder in ("rtl", "tb", "tools", "tests/cases"):
    shutil.copytree(root / folder, copy / folder)

# Find the module's file and the enable's assignment in it
sources = [path for path in sorted((copy / "rtl").glob("*.sv"))
           if re.search(rf"^\s*module\s+{re.escape(options.module)}\b", path.read_text(), flags=re.M)]
if len(sources) != 1:
    sys.exit(f"fault: module {options.module} found in {len(sources)} RTL files")
source = sources[0]
text = source.read_text()
assignment = re.search(rf"^\s*assign\s+{re.escape(options.enable)}\s*=(.*?);", text, flags=re.S | re.M)
if assignment is None:
    sys.exit(f"fault: no assignment of {options.enable} in {options.module}")
expression = assignment.group(1)

# Take the term out together with the operator that joins it to the rest
term = re.escape(options.term)
joined = re.compile(rf"\s*(\|\||\|)\s*{term}(?=\s*(\|\||\||$))|^\s*{term}\s*(\|\||\|)", flags=re.S)
matches = list(joined.finditer(expression))
if len(matches) != 1:
    sys.exit(f"fault: the term {options.term} appears {len(matches)} times as a term of {options.enable}")
changed = expression[:matches[0].start()] + expression[matches[0].end():]
if not changed.startswith(" "):
    changed = " " + changed.lstrip()
text = text[:assignment.start(1)] + changed + text[assignment.end(1):]
source.write_text(text)
print(f"fault: {options.module}.{options.enable} without {options.term}, now {' '.join(changed.split())}, "
      f"in {source.relative_to(root) if source.is_relative_to(root) else source}", flush=True)

# Run the checks on the copy
start = time.time()
output = []
with subprocess.Popen([str(copy / options.runner), *options.runs], cwd=copy,
                      stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True) as runner:
    for line in runner.stdout:
        print(line, end="", flush=True)
        output.append(line)
seconds = time.time() - start

failures = [line for line in output if line.startswith("FAIL ")]
caught = [line for line in failures if options.expect in line]
if any(line.startswith("build failed") for line in output):
    sys.exit(f"fault: the copy did not build, so the fault was not tried ({seconds:.0f} s)")
if runner.returncode == 0 or not caught:
    sys.exit(f"FAULT MISSED: the enable without {options.term} passed the property ({len(failures)} runs failed, "
             f"{len(caught)} on it, {seconds:.0f} s)")
print(f"FAULT CAUGHT: {len(caught)} of {len(failures)} failing runs failed on the property ({seconds:.0f} s)")
