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
rm -rf "$work/synthesis" "$work/layout" "$work/layout_settled"
mkdir -p "$work/synthesis/inputs" "$work/layout/inputs"
echo "equivalence: working in $work with $threads threads"

# Write the reference from the RTL
mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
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
cp "$synthesized" "$work/layout/inputs/synthesized.v"
cp "$netlist" "$work/layout/inputs/final.v"
quoted=$(printf "'%s', " "${libraries[@]}")

# The proof chains through the synthesized netlist. Job 2 pairs every register of the final
# netlist with its synthesized twin and shows that both step and answer alike from any state, so
# each power-up of the final netlist acts as one of the synthesized netlist. Job 1 shows that each
# of those acts, after the resets, as the RTL does. Together they give mode replace of the final
# netlist against the RTL. Job 1 needs free registers because the RTL holds x (case defaults and a
# read past the end of local_base), which the checker takes as don't-care only then.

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

# Job 2: synthesized netlist against the final netlist. The clock tree copies each clock gate
# to leaf size, so paired registers may take copies of their gate.
cat > "$work/layout/job.yaml" <<EOF
input_paths: ['inputs/synthesized.v', 'inputs/final.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
registers: paired
clock: ['core_clk', 'ctrl_clk']
constants: {scan_en: 0}
cloned_gates: allow
control_rule: off
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: $threads
budget_wall_s: 900
EOF

# Job 2 with free registers, settled after four ticks, for a layout whose paired job ends without
# an answer. At 588 ps the paired job leaves a few ingest data points undecided and names the gate
# copies as registers without a partner, while the settled job proves every point.
mkdir -p "$work/layout_settled/inputs"
cp "$work/layout/inputs/synthesized.v" "$work/layout/inputs/final.v" "$work/layout_settled/inputs/"
sed -e 's/^registers: paired$/registers: free\nmode: settled/' "$work/layout/job.yaml" > "$work/layout_settled/job.yaml"
grep -q '^mode: settled$' "$work/layout_settled/job.yaml"

# Run the jobs; only exit 0 is a pass, and the settled job runs only where the paired one has
# no answer
run_job() {
  local job=$1
  echo "equivalence: proving $job, log in $work/$job/run.log"
  local start=$SECONDS
  status=0
  (cd "$work/$job" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
  grep -o 'Verdict: .*' "$work/$job/run.log" | sed "s/^/equivalence: $job: /" || true
  echo "equivalence: $job ended with exit $status after $((SECONDS - start)) s"
}
failed=0
run_job synthesis
if [ "$status" -ne 0 ]; then
  failed=1
fi
run_job layout
if [ "$status" -eq 2 ]; then
  echo "equivalence: layout: no answer with paired registers; proving it again with free registers, settled"
  run_job layout_settled
fi
if [ "$status" -ne 0 ]; then
  failed=1
fi

if [ "$failed" -ne 0 ]; then
  echo "equivalence: FAIL"
  exit 1
fi
echo "equivalence: PASS"
