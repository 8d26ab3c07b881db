#!/usr/bin/env bash
# Entropy unit testbench in Verilator for TERMS = 2 to 6
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
build=${BUILD_DIR:-$here/../../../build/unit/entropy}
jobs=${JOBS:-4}

mkdir -p "$build"
python3 "$here/gen_vectors.py" "$build/vectors"

status=0
for terms in 2 3 4 5 6; do
  verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -GTERMS=$terms \
    --top-module tb_entropy -F "$here/files.f" \
    -Mdir "$build/verilator_t$terms" -o tb > "$build/verilator_t$terms.build.log" 2>&1
  if ! "$build/verilator_t$terms/tb" +vectors="$build/vectors" > "$build/verilator_t$terms.log" 2>&1; then
    status=1
  fi
  grep -E "^(FAIL|MISMATCH)|^tb_entropy TERMS=.*:|passed, .* failed" "$build/verilator_t$terms.log" || status=1
done
exit $status
