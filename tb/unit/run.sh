#!/usr/bin/env bash
# Unit testbench runs
#
# Usage: tb/unit/run.sh [BENCH ...]
# Builds each unit bench in Verilator under build/unit/ and runs it once, or once per lane
# count for the benches that depend on it.

set -uo pipefail
cd "$(dirname "$0")/../.."

build=build/unit
mkdir -p "$build"

declare -A sources=(
  [lrc_arrays_tb]="rtl/lrc_pkg.sv rtl/lrc_clock_gate.sv rtl/lrc_gf_multiplier.sv rtl/lrc_syndrome_slice.sv rtl/lrc_syndrome_array.sv rtl/lrc_reconstruction_slice.sv rtl/lrc_reconstruction_array.sv tb/models/kit_cells.sv"
  [lrc_solver_tb]="rtl/lrc_pkg.sv rtl/lrc_clock_gate.sv rtl/lrc_gf_multiplier.sv rtl/lrc_gf_inverter.sv rtl/lrc_elimination.sv rtl/lrc_matrix_builder.sv tb/models/kit_cells.sv"
  [lrc_pipeline_tb]="rtl/lrc_pkg.sv rtl/lrc_sram_128x64.sv rtl/lrc_sequencer.sv rtl/lrc_drain.sv tb/models/fakeram7_128x64.sv"
  [lrc_front_tb]="rtl/lrc_pkg.sv rtl/lrc_sram_256x64.sv rtl/lrc_stripe_buffer.sv rtl/lrc_ingest.sv rtl/lrc_regs.sv tb/models/fakeram_256x64.sv"
)
declare -A plusargs=(
  [lrc_solver_tb]="+count=300 +seed=21"
)
declare -A lane_counts=(
  [lrc_arrays_tb]="2 4"
  [lrc_pipeline_tb]="2 4"
)

benches=("$@")
if [[ ${#benches[@]} -eq 0 ]]; then
  benches=(lrc_arrays_tb lrc_solver_tb lrc_pipeline_tb lrc_front_tb)
fi

passed=0
failed=0
for variant in $(for bench in "${benches[@]}"; do
                   if [[ -n ${lane_counts[$bench]:-} ]]; then
                     for lanes in ${lane_counts[$bench]}; do echo "$bench:$lanes"; done
                   else
                     echo "$bench"
                   fi
                 done); do
  bench=${variant%%:*}
  name=$bench
  parameters=()
  if [[ $variant == *:* ]]; then
    name=${bench}_lanes${variant##*:}
    parameters=(-GLANES="${variant##*:}")
  fi

  # Build the bench
  echo "building $name"
  log=$build/$name.log
  if ! verilator --binary --timing --timescale 1ns/1ps --top-module "$bench" -o "$bench" \
      -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -j 3 "${parameters[@]}" \
      --Mdir "$build/$name" ${sources[$bench]} "tb/unit/$bench.sv" > "$build/$name.build.log" 2>&1; then
    echo "FAIL $name: build failed, see $build/$name.build.log"
    failed=$((failed + 1))
    continue
  fi

  # Run it and judge its last lines
  # shellcheck disable=SC2086
  "$build/$name/$bench" ${plusargs[$bench]:-} > "$log" 2>&1
  status=$?
  if [[ $status -ne 0 ]] || grep -q 'FAIL\|ERROR\|%Error\|%Fatal\| [1-9][0-9]* failed' "$log" \
      || ! grep -q 'PASS\| 0 failed' "$log"; then
    echo "FAIL $name: $(grep -m 1 'FAIL\|ERROR\|%Error\| failed' "$log")"
    failed=$((failed + 1))
  else
    echo "PASS $name: $(grep 'PASS\| 0 failed' "$log" | tail -1)"
    passed=$((passed + 1))
  fi
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
