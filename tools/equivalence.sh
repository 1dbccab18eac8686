#!/usr/bin/env bash
# Equivalence of the final netlist with the RTL

set -euo pipefail
netlist=$(realpath "$1")
synthesized=$(realpath "$2")
stages=$(realpath "$3")
work=$4
shift 4
libraries=("$@")
top=ilminster_lrc
threads=${EQUIVALENCE_THREADS:-4}

# Work in the real folder, because the checker refuses paths through symbolic links
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/synthesis" "$work/layout" "$work/layout_enables" "$work/layout_settled"
mkdir -p "$work/synthesis/inputs"
echo "equivalence: working in $work with $threads threads"

# Write the reference from the RTL of the design description, release 1.4's unless
# EQUIVALENCE_DESIGN names another
design=${EQUIVALENCE_DESIGN:-design.json}
mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
lib_options=()
for library in "${libraries[@]}"; do
  lib_options+=(--lib "$library")
done
echo "equivalence: writing the reference from ${#sources[@]} RTL files"
gatesyn ref --top "$top" "${lib_options[@]}" --all-boxes --threads "$threads" \
  --findings "$work/synthesis/inputs/findings.txt" -o "$work/synthesis/inputs/reference.v" \
  "${sources[@]}" > "$work/synthesis/reference.log" 2>&1
grep '^x ' "$work/synthesis/inputs/findings.txt" | sed 's/^/equivalence: reference holds /' || true

# Copy the inputs one folder below each job, where the checker takes them
cp "$synthesized" "$work/synthesis/inputs/synthesized.v"
cp -r "$stages" "$work/synthesis/inputs/stages"
quoted=$(printf "'%s', " "${libraries[@]}")

# The proof chains through the synthesized netlist. A paired layout job pairs every register of
# the final netlist with its synthesized twin and shows that both step and answer alike from any
# state, so each power-up of the final netlist acts as one of the synthesized netlist. The settled
# job shows the same only after four ticks. Job 1 shows that each of those acts, after the resets,
# as the RTL does. Together they give mode replace of the final netlist against the RTL. Job 1
# needs free registers because the RTL holds x (case defaults and a read past the end of
# local_base), which the checker takes as don't-care only then.

# Job 1: RTL against the synthesized netlist
cat > "$work/synthesis/job.yaml" <<EOF
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/synthesized.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['core_clk', 'ctrl_clk']
constants: {scan_en: 0}
reset: {core_rst_n: 0, ctrl_rst_n: 0}
reset_cycles: 4
hints: ['inputs/stages']
control_rule: off
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: $threads
budget_wall_s: 1800
EOF

# Layout jobs: the synthesized netlist against the final netlist, strongest claim first. The
# clock tree copies each clock gate to leaf size. cloned_gates takes a copy only where its ENA and
# SE pins sit on the nets of the gate it copies, and in release 1.4 959 of the 1,709 copies take
# ENA through a repair buffer and all of them take SE from the scan enable tree, so that job has
# no answer there. Read as enables, the gates and their copies need no partner, and every
# register is still paired with its synthesized twin.
layout_job() {
  local job=$1
  shift
  mkdir -p "$work/$job/inputs"
  cp "$synthesized" "$work/$job/inputs/synthesized.v"
  cp "$netlist" "$work/$job/inputs/final.v"
  {
    echo "input_paths: ['inputs/synthesized.v', 'inputs/final.v']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [${quoted%, }]"
    printf '%s\n' "$@"
    echo "clock: ['core_clk', 'ctrl_clk']"
    echo "constants: {scan_en: 0}"
    echo "control_rule: off"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
    echo "threads: $threads"
    echo "budget_wall_s: 900"
  } > "$work/$job/job.yaml"
}
layout_job layout 'registers: paired' 'cloned_gates: allow'
layout_job layout_enables 'registers: paired' 'clock_gates: as_enables'
layout_job layout_settled 'registers: free' 'mode: settled'
declare -A claims=(
  [layout]="paired registers with clock gate copies"
  [layout_enables]="paired registers with clock gates as enables"
  [layout_settled]="settled with free registers"
)

# Run the jobs. Only exit 0 passes, and the next layout job runs only where the one before it
# has no answer (exit 2), never after a difference (exit 1).
run_job() {
  local job=$1
  echo "equivalence: proving $job, log in $work/$job/run.log"
  local start=$SECONDS
  status=0
  (cd "$work/$job" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
  grep -o 'Verdict: .*' "$work/$job/run.log" | sed "s/^/equivalence: $job: /" || true
  grep -o 'diagnosis: .*' "$work/$job/run.log" | cut -c 1-300 | sed "s/^/equivalence: $job: /" || true
  echo "equivalence: $job ended with exit $status after $((SECONDS - start)) s"
}
failed=0
run_job synthesis
if [ "$status" -ne 0 ]; then
  failed=1
fi

claim=""
for job in layout layout_enables layout_settled; do
  run_job "$job"
  if [ "$status" -eq 0 ]; then
    claim=${claims[$job]}
    break
  fi
  if [ "$status" -ne 2 ]; then
    break
  fi
  echo "equivalence: $job has no answer, so the next layout job runs"
done
if [ -z "$claim" ]; then
  failed=1
fi

if [ "$failed" -ne 0 ]; then
  echo "equivalence: FAIL"
  exit 1
fi
echo "equivalence: layout claim: $claim"
echo "equivalence: PASS"
