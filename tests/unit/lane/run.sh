#!/bin/sh
# Builds the lane unit testbench in Verilator and runs three seeds
set -e
cd "$(dirname "$0")/../../.."
out=build/unit/lane/vl
mkdir -p $out
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --x-initial unique --x-assign unique \
  --top-module mir_lane_unit_tb -Mdir $out/obj -f tests/unit/lane/files.f > $out/build.log
for seed in 1 2 3; do
  $out/obj/Vmir_lane_unit_tb +seed=$seed +verilator+rand+reset+2 +verilator+seed+$seed
done
