#!/usr/bin/env bash
# Testbench runs

set -uo pipefail
cd "$(dirname "$0")/.."

simulator=verilator
if [[ $# -gt 0 && ( $1 == verilator || $1 == simulator ) ]]; then
  simulator=$1
  shift
fi

# Name a run by its plusargs joined with commas, as in test=random,seed=2
runs=(
  "test=workload"
  "test=random,seed=1"
  "test=random,seed=2"
  "test=random,seed=3"
  "test=flags"
  "test=review"
  "test=in_flight"
  "test=config"
  "test=framing"
  "test=resets"
  "test=axil"
  "test=vectors"
  "test=port_resets"
  "test=discard_timing"
  "test=header_stall"
  "test=turnaround"
  "test=small_slices"
)
if [[ $# -gt 0 ]]; then
  runs=("$@")
fi

period_ns=${PERIOD_NS:-0.690}
threads=3

# BENCH_LANES builds the design at that lane count instead of its default, in a folder of its own
lanes=${BENCH_LANES:-}
if [[ -n $lanes ]]; then
  build=${BENCH_BUILD:-build/bench}_lanes$lanes
else
  build=${BENCH_BUILD:-build/bench}
fi
mkdir -p "$build"

# List the sources: package, RTL, macro and cell models, testbench, and the checks bound into the
# design, which sign-off's bench leaves out because they name signals inside the design
files=$build/files.f
{
  [[ -n $lanes ]] && echo "+define+BENCH_LANES=$lanes"
  echo rtl/lrc_pkg.sv
  ls rtl/*.sv | grep -v '^rtl/lrc_pkg.sv$'
  ls tb/models/*.sv
  echo tb/lrc_tb_pkg.sv
  echo tb/lrc_tb.sv
  echo tb/lrc_stripes_checks.sv
  echo tb/lrc_inverter_checks.sv
  echo tb/lrc_reset_checks.sv
  echo tb/lrc_inverse_order.sv
} > "$files"

# Build once
if [[ $simulator == verilator ]]; then
  echo "building the testbench with Verilator"
  start=$SECONDS
  if ! verilator --binary --timing --timescale 1ns/1ps --top-module lrc_tb -o lrc_tb \
      -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
      --x-initial unique --x-assign unique -j "$threads" -Irtl \
      -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_GLOBAL=-O1 \
      --Mdir "$build/verilator" -f "$files" > "$build/build.log" 2>&1; then
    grep -m 5 '%Error' "$build/build.log"
    echo "build failed, see $build/build.log"
    exit 1
  fi
  echo "built in $((SECONDS - start)) s"
fi

# Run each, three at a time
run_one() {
  local name=$1
  local log=$build/run.$name.log
  local plusargs=()
  local item
  IFS=, read -ra items <<< "$name"
  for item in "${items[@]}"; do
    plusargs+=("+$item")
  done
  local seed=1
  [[ $name =~ seed=([0-9]+) ]] && seed=${BASH_REMATCH[1]}
  local start=$SECONDS
  local status=0
  if [[ $simulator == verilator ]]; then
    "$build/verilator/lrc_tb" +verilator+seed+1 "${plusargs[@]}" "+period_ns=$period_ns" > "$log" 2>&1 || status=$?
  else
    tools/simulate.sh "$files" lrc_tb "$seed" "${plusargs[@]}" "+period_ns=$period_ns" > "$log" 2>&1 || status=$?
  fi
  local seconds=$((SECONDS - start))
  local cpu
  cpu=$(grep -o 'cpu [0-9.]* s' "$log" | tail -1)
  local last
  last=$(grep -v '^FIGURE \|^- \|^\s*$' "$log" | tail -1)
  # Fail on the exit status too, because the simulator reports a failed assertion only there and
  # in an ERROR line, and the bench still ends with BENCH PASS
  if grep -q 'BENCH FAIL\|%Error\|%Fatal' "$log" || [[ $last != "BENCH PASS" || $status -ne 0 ]]; then
    echo "FAIL $name (${seconds} s wall${cpu:+, $cpu}, exit $status): $(grep -m 1 'ERROR\|BENCH FAIL\|%Error' "$log")"
  else
    echo "PASS $name (${seconds} s wall${cpu:+, $cpu})$(grep '^FIGURE' "$log" | sed 's/^/, /' | tr '\n' ' ')"
  fi
}

echo "running ${#runs[@]} runs in $simulator at $period_ns ns${lanes:+ with the design at $lanes lanes}"
for ((i = 0; i < ${#runs[@]}; i += threads)); do
  for name in "${runs[@]:i:threads}"; do
    run_one "$name" > "$build/result.$name" &
  done
  wait
  for name in "${runs[@]:i:threads}"; do
    cat "$build/result.$name"
  done
done
failed=$(cat "$build"/result.* 2>/dev/null | grep -c '^FAIL')

# Hold the failing runs to the pending list: a listed miss stays in and is reported
unlisted=0
for name in $(cat "$build"/result.* 2>/dev/null | awk '/^FAIL/ {print $2}'); do
  if grep -q "^ilminster_lrc:bench:run/$name " tb/pending 2>/dev/null; then
    echo "listed miss: $name"
  else
    echo "not listed in tb/pending: $name"
    unlisted=$((unlisted + 1))
  fi
done
for name in $(cat "$build"/result.* 2>/dev/null | awk '/^PASS/ {print $2}'); do
  if grep -q "^ilminster_lrc:bench:run/$name " tb/pending 2>/dev/null; then
    echo "passes but is still listed in tb/pending: $name"
  fi
done

echo "$((${#runs[@]} - failed)) passed, $failed failed"
rm -f "$build"/result.*
[[ $unlisted -eq 0 ]]
