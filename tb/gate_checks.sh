#!/usr/bin/env bash
# Clock gate check runs

set -uo pipefail
cd "$(dirname "$0")/.."

simulator=verilator
if [[ $# -gt 0 && ( $1 == verilator || $1 == simulator ) ]]; then
  simulator=$1
  shift
fi

# Name a run by its plusargs joined with commas, as tb/run.sh does. The runs are those of
# tb/run.sh, which between them load every register gate under each of its load conditions.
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
)
if [[ $# -gt 0 ]]; then
  runs=("$@")
fi

period_ns=${PERIOD_NS:-0.690}
threads=3
srams=14
register_gates=3
# BENCH_LANES builds the design at that lane count, as for tb/run.sh
lanes=${BENCH_LANES:-}
build=${GATE_BUILD:-build/gate_checks}${lanes:+_lanes$lanes}
mkdir -p "$build"

# List the sources of tb/run.sh and add both gate checks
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
  echo tb/lrc_sram_gate_checks.sv
  echo tb/lrc_register_gate_checks.sv
} > "$files"

# Build once, with the options of tb/run.sh
if [[ $simulator == verilator ]]; then
  echo "building the testbench with the gate checks in Verilator"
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

  # Read the bench's verdict as tb/run.sh does, past the gate reports that the final blocks print
  local last
  last=$(grep -v '^FIGURE \|^- \|^GATE \|^REGISTER \|^\s*$' "$log" | tail -1)
  local reports edges cycles
  reports=$(grep -c '^GATE ' "$log")
  edges=$(awk '/^GATE / {sum += $3} END {print sum + 0}' "$log")
  cycles=$(awk '/^GATE / {print $7; exit}' "$log")
  local register_reports loads
  register_reports=$(grep -c '^REGISTER GATE ' "$log")
  loads=$(awk '/^REGISTER GATE / {parts = split($3, path, "."); printf "%s%s %d", sep, path[parts - 2], $4; sep = ", "}' "$log")
  local problem=""
  if grep -q 'BENCH FAIL\|%Error\|%Fatal\|ERROR' "$log" || [[ $last != "BENCH PASS" || $status -ne 0 ]]; then
    problem=$(grep -m 1 'SRAM gate checks\|Register gate checks\|ERROR\|BENCH FAIL\|%Error' "$log")
    problem=${problem:-exit $status, last line: $last}
  elif [[ $reports -ne $srams ]]; then
    problem="$reports gate reports where $srams SRAMs are expected"
  elif grep '^GATE ' "$log" | grep -qv ' 0 missing, 0 extra$'; then
    problem="a gate report counts a missing or extra edge"
  elif [[ $register_reports -ne $register_gates ]]; then
    problem="$register_reports register gate reports where $register_gates are expected"
  elif grep '^REGISTER GATE ' "$log" | grep -qv ' 0 missing, 0 extra$'; then
    problem="a register gate report counts a missing or extra edge"
  fi
  if [[ -n $problem ]]; then
    echo "FAIL $name (${seconds} s, exit $status): $problem"
  else
    echo "PASS $name (${seconds} s): $edges enabled edges over $srams SRAMs in ${cycles:-0} cycles, loading cycles $loads"
  fi
}

echo "running ${#runs[@]} runs in $simulator at $period_ns ns${lanes:+ with the design at $lanes lanes}"
if [[ $simulator == verilator ]]; then
  batch=$threads
else
  batch=1
fi
rm -f "$build"/result.*
for ((i = 0; i < ${#runs[@]}; i += batch)); do
  for name in "${runs[@]:i:batch}"; do
    run_one "$name" > "$build/result.$name" &
  done
  wait
  for name in "${runs[@]:i:batch}"; do
    cat "$build/result.$name"
  done
done

# Show each SRAM's count on the first run that passed
for name in "${runs[@]}"; do
  if grep -q '^PASS' "$build/result.$name"; then
    echo "enabled edges on $name:"
    grep '^GATE ' "$build/run.$name.log" | sed 's/^GATE lrc_tb\.dut\./  /; s/\.u_gate_checks:/:/'
    break
  fi
done
failed=$(cat "$build"/result.* | grep -c '^FAIL')

# Fail where an SRAM saw no enabled edge in any run, because its gate was then never checked open
logs=()
for name in "${runs[@]}"; do
  logs+=("$build/run.$name.log")
done
idle=$(awk '/^GATE / {sum[$2] += $3} END {for (sram in sum) if (sum[sram] == 0) print sram}' "${logs[@]}" 2>/dev/null | sort)
for sram in $idle; do
  sram=${sram#lrc_tb.dut.}
  echo "no enabled edge in any run: ${sram%.u_gate_checks:}"
done

# Sum each register gate's loading cycles and rows over the runs, as checked/alone per row
echo "register gate loading cycles checked over all runs:"
awk '/^REGISTER GATE / {parts = split($3, path, "."); gate = path[parts - 2]; checked[gate] += $4}
     /^REGISTER LOADS / {parts = split($3, path, "."); gate = path[parts - 2]; order[gate] = ""
       for (i = 4; i < NF; i += 2) {split($(i + 1), count, "/"); key = gate SUBSEP $i
         if (!(key in held)) rows[gate] = rows[gate] " " $i
         held[key] += count[1]; alone[key] += count[2]}}
     END {for (gate in order) {printf "  %s: %d", gate, checked[gate]
       n = split(rows[gate], names, " ")
       for (i = 1; i <= n; i++) printf ", %s %d/%d", names[i], held[gate, names[i]], alone[gate, names[i]]
       printf "\n"}}' "${logs[@]}" 2>/dev/null | sort

# Fail where a register gate never loaded in any run, because its property was then never checked
unchecked=$(awk '/^REGISTER GATE / {parts = split($3, path, "."); sum[path[parts - 2]] += $4}
                 END {for (gate in sum) if (sum[gate] == 0) print gate}' "${logs[@]}" 2>/dev/null | sort)
for gate in $unchecked; do
  echo "no loading cycle checked in any run: $gate"
done

echo "$((${#runs[@]} - failed)) passed, $failed failed, $(wc -w <<< "$idle") SRAMs never enabled, $(wc -w <<< "$unchecked") register gates never checked"
rm -f "$build"/result.*
[[ $failed -eq 0 && -z $idle && -z $unchecked ]]
