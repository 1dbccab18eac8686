#!/usr/bin/env bash
# Equivalence of two releases of the RTL
#
# Usage: tools/equivalence_releases.sh REFERENCE CANDIDATE WORK LIBRARY...
# REFERENCE and CANDIDATE are source trees, each with design.json, its RTL and its synthesized
# netlist in build/synth. Four jobs run: the reference's RTL against its own netlist, which shows
# that the job itself holds, each tree's RTL against the other's netlist, and the reference's RTL
# against a copy of the candidate's netlist whose SRAM clock pins are put back on core_clk.

set -euo pipefail
reference=$(realpath "$1")
candidate=$(realpath "$2")
work=$3
shift 3
libraries=("$@")
top=ilminster_lrc
threads=${EQUIVALENCE_THREADS:-4}

# Work in the real folder, because the checker refuses paths through symbolic links
mkdir -p "$work"
work=$(realpath "$work")
echo "equivalence_releases: working in $work with $threads threads"
lib_options=()
for library in "${libraries[@]}"; do
  lib_options+=(--lib "$library")
done
quoted=$(printf "'%s', " "${libraries[@]}")

# Write each tree's reference from its RTL
for side in reference candidate; do
  tree=${!side}
  mapfile -t sources < <(cd "$tree" && python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  mkdir -p "$work/$side"
  echo "equivalence_releases: writing the $side reference from ${#sources[@]} RTL files of $tree"
  (cd "$tree" && gatesyn ref --top "$top" "${lib_options[@]}" --all-boxes --threads "$threads" \
    --findings "$work/$side/findings.txt" -o "$work/$side/reference.v" "${sources[@]}") > "$work/$side/reference.log" 2>&1
done

# Run one job: golden RTL side, netlist side, and ungated to join the SRAM clock pins to core_clk
run_job() {
  local job=$1 golden=$2 netlist=$3 ungated=${4:-}
  local folder=$work/$job
  rm -rf "$folder"
  mkdir -p "$folder/inputs"
  cp "$work/$golden/reference.v" "$work/$golden/reference.v.boxes" "$folder/inputs/"
  cp "${!netlist}/build/synth/$top.v" "$folder/inputs/synthesized.v"
  if [[ -n $ungated ]]; then
    # Join the clock pin that follows each SRAM instance line to core_clk
    awk '/^ *fakeram/ { macro = 1 } macro && /\.clk\(/ { sub(/\.clk\([^)]*\)/, ".clk(core_clk)"); macro = 0; joined++ } { print }
         END { print "equivalence_releases: joined " joined " SRAM clock pins to core_clk" > "/dev/stderr" }' \
      "${!netlist}/build/synth/$top.v" > "$folder/inputs/synthesized.v"
  fi
  cp -r "${!netlist}/build/synth/stages" "$folder/inputs/stages"
  cat > "$folder/job.yaml" <<EOF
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
trace_vcd: 'difference.vcd'
threads: $threads
budget_wall_s: 1800
EOF
  echo "equivalence_releases: $job: $golden RTL against the $netlist netlist, log in $folder/run.log"
  local start=$SECONDS status=0
  (cd "$folder" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
  grep -o 'Verdict: .*' "$folder/run.log" | sed "s/^/equivalence_releases: $job: /" || true
  grep -o 'diagnosis: points that differ.*' "$folder/run.log" | cut -c 1-400 | sed "s/^/equivalence_releases: $job: /" || true
  echo "equivalence_releases: $job ended with exit $status after $((SECONDS - start)) s"
  echo "$status" > "$folder/exit"
}

run_job control reference reference
run_job forward reference candidate
run_job reverse candidate reference
run_job ungated reference candidate yes

# Only exit 0 is a pass
failed=0
for job in control forward reverse ungated; do
  [[ $(cat "$work/$job/exit") -eq 0 ]] || failed=1
done
if [[ $failed -ne 0 ]]; then
  echo "equivalence_releases: FAIL"
  exit 1
fi
echo "equivalence_releases: PASS"
