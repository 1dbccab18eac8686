#!/usr/bin/env bash
# Project simulator
#
# Usage: tools/simulate.sh FILELIST TOP SEED [PLUSARG ...]
# Compiles and runs at once, in four states. Exits 1 on $error or a failed assertion.

set -euo pipefail
files=$1
top=$2
seed=$3
shift 3
exec poppy sim -f "$files" --top "$top" --timescale 1ns/1ps --seed "$seed" --threads 1 "$@"
