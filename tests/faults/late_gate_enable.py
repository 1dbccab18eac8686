#!/usr/bin/env python3
# Deliberate fault: a clock gate enable one cycle late
#
# Plants a deliberate test fault in a copy of the RTL under build/faults and runs a gate check
# runner on the copy. The enable of one clock gate instance is taken through a register, so the
# gate opens one cycle after the cycle that needs the edge. The script passes only when the
# runner fails on its gate property.

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--module", default="lrc_sram_256x64", help="module that holds the gate")
parser.add_argument("--instance", default="u_clock_gate", help="gate instance in that module")
parser.add_argument("--enable", default="enable", help="the gate's enable port")
parser.add_argument("--clock", default="clk", help="the gate's clock port")
parser.add_argument("--runner", default="tb/gate_checks.sh", help="check runner, relative to the repository")
parser.add_argument("--expect", default="SRAM gate checks", help="message of the property that must fail")
parser.add_argument("--out", help="folder of the copy (default build/faults/late_MODULE_INSTANCE)")
parser.add_argument("runs", nargs="*", help="runs passed to the runner")
options = parser.parse_args()

root = Path(__file__).resolve().parents[2]
copy = Path(options.out).resolve() if options.out else root / "build" / "faults" / f"late_{options.module}_{options.instance}"

# Copy the sources that the runner reads
if copy.exists():
    shutil.rmtree(copy)
for folder in ("rtl", "tb", "tools", "tests/cases"):
    shutil.copytree(root / folder, copy / folder)

# Find the module's file and the gate instance in it
sources = [path for path in sorted((copy / "rtl").glob("*.sv"))
           if re.search(rf"^\s*module\s+{re.escape(options.module)}\b", path.read_text(), flags=re.M)]
if len(sources) != 1:
    sys.exit(f"fault: module {options.module} found in {len(sources)} RTL files")
source = sources[0]
text = source.read_text()
gate = re.search(rf"^([ \t]*)\w+\s+{re.escape(options.instance)}\s*\((.*?)\);", text, flags=re.S | re.M)
if gate is None:
    sys.exit(f"fault: no instance {options.instance} in {options.module}")
indent, ports = gate.group(1), gate.group(2)
enable = re.search(rf"\.{re.escape(options.enable)}\s*\((.*?)\)\s*(,|$)", ports, flags=re.S)
clock = re.search(rf"\.{re.escape(options.clock)}\s*\((.*?)\)\s*(,|$)", ports, flags=re.S)
if enable is None or clock is None:
    sys.exit(f"fault: {options.instance} has no .{options.enable} or .{options.clock} connection")

# Delay the enable through a register on the gate's own clock
late = f"{options.instance}_late_{options.enable}"
register = (f"{indent}logic {late};\n"
            f"{indent}always_ff @(posedge {clock.group(1).strip()}) {late} <= {enable.group(1).strip()};\n\n")
ports = ports[:enable.start(1)] + late + ports[enable.end(1):]
text = text[:gate.start()] + register + text[gate.start():gate.start(2)] + ports + text[gate.end(2):]
source.write_text(text)
print(f"fault: {options.module}.{options.instance}.{options.enable} is {enable.group(1).strip()} one cycle late, "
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

# Name the gates that the final reports found wrong, where the simulator ran on to the end
wrong = sorted({line.split()[1].rstrip(":") for log in copy.glob("build/**/run.*.log")
                for line in log.read_text(errors="replace").splitlines()
                if line.startswith("GATE ") and not line.endswith(" 0 missing, 0 extra")})
for name in wrong:
    print(f"wrong edges at {name}")
if runner.returncode == 0 or not caught:
    sys.exit(f"FAULT MISSED: the late enable passed the property ({len(failures)} runs failed, "
             f"{len(caught)} on it, {seconds:.0f} s)")
print(f"FAULT CAUGHT: {len(caught)} of {len(failures)} failing runs failed on the property ({seconds:.0f} s)")
