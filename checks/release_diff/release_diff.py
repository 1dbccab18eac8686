#!/usr/bin/env python3
# Port comparison of two releases of the RTL

import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
TOP = "ilminster_lrc"
BENCH_RUNS = [
    "test=workload",
    "test=random,seed=1",
    "test=random,seed=2",
    "test=random,seed=3",
    "test=flags",
    "test=review",
    "test=in_flight",
    "test=config",
    "test=framing",
    "test=resets",
    "test=axil",
    "test=vectors",
]
MORE_SEEDS = range(4, 12)

# The candidate's clock gate opened only on reads, so that writes are lost
PLANT_FILE = "rtl/lrc_sram_128x64.sv"
PLANT_FROM = ".enable(chip_enable)"
PLANT_TO = ".enable(chip_enable && !write_enable)"


def say(text):
    print(f"release_diff: {text}")
    sys.stdout.flush()


def fail(text):
    say(text)
    say("FAIL")
    sys.exit(1)


parser = argparse.ArgumentParser(description="Run the testbench on a wrapper that holds the RTL of the checkout and the RTL "
                                 "of an older revision side by side, and compare every output port at every rising clock edge.")
parser.add_argument("--reference", default="83de101", help="git revision of the reference RTL")
parser.add_argument("--simulator", choices=("verilator", "simulator"), default="verilator",
                    help="Verilator, or the project simulator through tools/simulate.sh")
parser.add_argument("--lanes", type=int, help="lane count of both designs, in place of their default")
parser.add_argument("--threads", type=int, default=3, help="runs at a time, and Verilator's build jobs")
parser.add_argument("--plant", action="store_true", help=f"plant a difference in the candidate's {PLANT_FILE}")
parser.add_argument("--out", default="build/checks/release_diff", help="work folder")
parser.add_argument("runs", nargs="*", help="runs named as in tb/run.sh; default: the bench's twelve and random seeds 4 to 11")
args = parser.parse_args()

os.chdir(ROOT)
name = args.simulator + (f"_lanes{args.lanes}" if args.lanes else "") + ("_planted" if args.plant else "")
build = os.path.abspath(os.path.join(args.out, name))
os.makedirs(build, exist_ok=True)
runs = args.runs or BENCH_RUNS + [f"test=random,seed={seed}" for seed in MORE_SEEDS]


def git_show(path):
    result = subprocess.run(["git", "show", f"{args.reference}:{path}"], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git show {args.reference}:{path}: {result.stderr.strip()}")
    return result.stdout


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)
    return path


# Read both file lists, and the core clock period of the checkout
with open("design.json") as handle:
    description = json.load(handle)
candidate_files = description["files"]
period_ns = next((clock["period_ns"] for clock in description["clocks"] if clock["port"] == "core_clk"), None)
if period_ns is None:
    fail("design.json gives no period for core_clk")
reference_files = json.loads(git_show("design.json"))["files"]
reference_commit = subprocess.run(["git", "rev-parse", "--short", args.reference], capture_output=True, text=True).stdout.strip()
candidate_commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
changed = subprocess.run(["git", "status", "--porcelain", "--"] + candidate_files, capture_output=True, text=True).stdout.strip()
say(f"candidate: {len(candidate_files)} files of the checkout at {candidate_commit}{' with changes' if changed else ''}")
say(f"reference: {len(reference_files)} files of {args.reference} ({reference_commit})")
say(f"both run at the checkout's core clock period of {period_ns} ns")

# Copy the reference, every module and package renamed
texts = {path: git_show(path) for path in reference_files}
defined = set()
for text in texts.values():
    defined.update(re.findall(r"^\s*(?:module|package)\s+(\w+)", text, flags=re.M))
pattern = re.compile(r"\b(" + "|".join(sorted(defined, key=len, reverse=True)) + r")\b")
reference_paths = []
for path, text in texts.items():
    text = pattern.sub(lambda match: "reference_" + match.group(1), text)
    reference_paths.append(write(os.path.join(build, "reference", path), text))
say(f"reference: renamed {len(defined)} modules and packages")

# Copy the candidate, its top renamed
candidate_paths = []
top_text = None
for path in candidate_files:
    with open(path) as handle:
        text = handle.read()
    if re.search(rf"^\s*module\s+{TOP}\b", text, flags=re.M):
        top_text = text
        text = re.sub(rf"^(\s*module\s+){TOP}\b", r"\1candidate_" + TOP, text, flags=re.M)
    if args.plant and path == PLANT_FILE:
        if PLANT_FROM not in text:
            fail(f"{path} has no '{PLANT_FROM}' to plant a difference in")
        text = text.replace(PLANT_FROM, PLANT_TO)
        say(f"candidate: planted '{PLANT_TO}' in {path}")
    candidate_paths.append(write(os.path.join(build, "candidate", path), text))
if top_text is None:
    fail(f"no file of design.json holds module {TOP}")

# Take the wrapper's header and ports from the candidate's top
header_text = re.search(rf"module\s+{TOP}\b.*?\n\);", top_text, flags=re.S)
if not header_text:
    fail(f"cannot read the port list of {TOP}")
ports = re.findall(r"\b(input|output)\s+(?:logic\s+|wire\s+)?(\[[^\]]*\]\s*)?(\w+)", header_text.group(0))
parameters = re.findall(r"\bparameter\s+(?:int\s+)?(\w+)\s*=", header_text.group(0))
outputs = [(width.strip(), port) for direction, width, port in ports if direction == "output"]
if not outputs:
    fail(f"{TOP} has no outputs")
say(f"wrapper: {len(ports)} ports, {len(outputs)} of them outputs, compared at every rising edge of core_clk")

# Write the wrapper in the top's place
passed_parameters = ", ".join(f".{parameter}({parameter})" for parameter in parameters)
instance_parameters = f" #({passed_parameters})" if parameters else ""
lines = [f"// Two releases side by side\n\n{header_text.group(0)}\n"]
lines.append("  // Reference outputs")
lines += [f"  logic {width + ' ' if width else ''}reference_{port};" for width, port in outputs]
lines.append("")
lines.append(f"  candidate_{TOP}{instance_parameters} u_candidate (")
lines.append(",\n".join(f"    .{port}({port})" for _, _, port in ports))
lines.append("  );\n")
reference_outputs = {port for _, port in outputs}
lines.append(f"  reference_{TOP}{instance_parameters} u_reference (")
lines.append(",\n".join(f"    .{port}({'reference_' + port if port in reference_outputs else port})" for _, _, port in ports))
lines.append("  );\n")
lines.append("""  // Compare before each rising edge, where the bench samples too. The control clock rises
  // with the core clock in the bench, so this also covers each of its edges.
  longint edges = 0;
  longint differences = 0;

  initial $timeformat(-9, 3, " ns", 0);

  always @(posedge core_clk) begin
    automatic int differing = 0;
    edges++;""")
for width, port in outputs:
    lines.append(f"""    if ({port} !== reference_{port}) begin
      differing++;
      $display("release_diff: edge %0d at %0t: {port} is %h, reference %h", edges, $time, {port}, reference_{port});
    end""")
lines.append("""    if (differing != 0) begin
      differences += differing;
      $display("release_diff: %0d core clock edges compared, %0d differences", edges, differences);
      $error("release_diff: the outputs differ");
    end
  end

  final $display("release_diff: %0d core clock edges compared, %0d differences", edges, differences);

endmodule""")
wrapper = write(os.path.join(build, "wrapper", f"{TOP}.sv"), "\n".join(lines) + "\n")

# List the sources: both designs, the wrapper, the macro and cell models, the testbench
model_paths = sorted(os.path.join(ROOT, "tb/models", path) for path in os.listdir("tb/models") if path.endswith(".sv"))
files = ([f"+define+BENCH_LANES={args.lanes}"] if args.lanes else []) + candidate_paths + reference_paths + [wrapper] \
    + model_paths + [os.path.join(ROOT, "tb/lrc_tb_pkg.sv"), os.path.join(ROOT, "tb/lrc_tb.sv")]
file_list = write(os.path.join(build, "files.f"), "\n".join(files) + "\n")

# Build once in Verilator, with the bench's own options
if args.simulator == "verilator":
    say("building the bench with Verilator")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--top-module", "lrc_tb", "-o", "lrc_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--x-initial", "unique", "--x-assign", "unique", "-j", str(args.threads),
               "-MAKEFLAGS", "OPT_FAST=-O1", "-MAKEFLAGS", "OPT_GLOBAL=-O1",
               "--Mdir", os.path.join(build, "verilator"), "-f", file_list]
    with open(os.path.join(build, "build.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"the build failed, see {build}/build.log")


def run_one(run):
    plusargs = ["+" + item for item in run.split(",")]
    seed = re.search(r"seed=(\d+)", run)
    log_path = os.path.join(build, f"run.{run}.log")
    if args.simulator == "verilator":
        command = [os.path.join(build, "verilator", "lrc_tb"), "+verilator+seed+1"] + plusargs
    else:
        command = ["tools/simulate.sh", file_list, "lrc_tb", seed.group(1) if seed else "1"] + plusargs
    command.append(f"+period_ns={period_ns}")
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    with open(log_path, errors="replace") as log:
        text = log.read()

    # Pass on a clean bench and a comparison with no difference
    summary = re.findall(r"release_diff: (\d+) core clock edges compared, (\d+) differences", text)
    first = re.search(r"release_diff: edge .*", text)
    bench_ok = "BENCH PASS" in text and not re.search(r"BENCH FAIL|%Error|%Fatal|\bERROR\b", text)
    if status == 0 and bench_ok and summary and int(summary[-1][0]) > 0 and int(summary[-1][1]) == 0:
        return True, f"PASS {run}: {int(summary[-1][0]):,} edges, no difference"
    reason = first.group(0) if first else next((line for line in text.splitlines()
                                                if re.search(r"BENCH FAIL|%Error|ERROR", line)), "no comparison summary")
    return False, f"FAIL {run} (exit {status}): {reason}"


say(f"running {len(runs)} runs in {args.simulator}, {args.threads} at a time")
with ThreadPoolExecutor(max_workers=args.threads) as pool:
    results = list(pool.map(run_one, runs))
for _, line in results:
    say(line)
failed = sum(1 for ok, _ in results if not ok)
say(f"{len(runs) - failed} passed, {failed} failed, logs in {build}")
if failed:
    say("FAIL")
    sys.exit(1)
say("PASS")
