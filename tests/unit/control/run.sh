#!/usr/bin/env bash
# Control-unit benches in Verilator; --mutants also checks that each planted fault fails its bench
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${CONTROL_BUILD:-$root/build/unit/control}
threads=${CONTROL_THREADS:-4}
mkdir -p "$out"

declare -A bench_files=(
  [tb_axi_regs]="mir_reset_sync.sv mir_sync2.sv mir_axi_regs.sv"
  [tb_search]="mir_search.sv"
  [tb_start]="mir_reset_sync.sv mir_sync2.sv mir_axi_regs.sv mir_sequencer.sv mir_search.sv mir_result.sv"
)
benches=(tb_axi_regs tb_search tb_start)

# run_bench TOP RTL_DIR WORK_DIR: builds and runs one bench, returns its status
run_bench() {
  local top=$1 rtl=$2 work=$3
  local sources=() file
  for file in ${bench_files[$top]}; do
    sources+=("$rtl/$file")
  done
  rm -rf "$work/$top"
  verilator --binary --timing -j "$threads" -Wno-fatal --top-module "$top" --Mdir "$work/$top" \
    "${sources[@]}" "$here/$top.sv" > "$work/$top.build.log" 2>&1 || return 2
  "$work/$top/V$top" > "$work/$top.log" 2>&1
}

status=0
for top in "${benches[@]}"; do
  if run_bench "$top" "$root/rtl" "$out"; then
    grep -E "passed, [0-9]+ failed" "$out/$top.log"
  else
    echo "$top: failed, see $out/$top.log"
    status=1
  fi
done

if [[ ${1:-} != --mutants ]]; then
  exit $status
fi

# Planted faults: file@sed expression@bench expected to fail
mutants=(
  "mir_sequencer.sv@s/commit_q <= armed_q;/commit_q <= 1'b1;/@tb_start"
  "mir_sequencer.sv@s/assign transfer_rst_n = rst_n \& axi_rst_n_clk;/assign transfer_rst_n = rst_n;/@tb_start"
  "mir_sequencer.sv@s/DRAIN_LAST = 10'd9;/DRAIN_LAST = 10'd8;/@tb_start"
  "mir_sequencer.sv@s/CLEAR_LAST = 10'd519;/CLEAR_LAST = 10'd511;/@tb_start"
  "mir_sequencer.sv@s/enable_q\[unit\] <= 1'b0;/enable_q[unit] <= 1'b1;/@tb_start"
  "mir_sequencer.sv@s/GUARD_LAST = 10'd3;/GUARD_LAST = 10'd0;/@tb_start"
  "mir_axi_regs.sv@s/assign transfer_rst_n = axi_rst_n \& core_rst_n_aclk;/assign transfer_rst_n = axi_rst_n;/@tb_start"
  "mir_axi_regs.sv@s/assign start_accept = write_fire \& start_request \& ready;/assign start_accept = write_fire \& start_request;/@tb_axi_regs"
  "mir_axi_regs.sv@s/if (s_axi_wstrb\[1\]) begin/if (1'b1) begin/@tb_axi_regs"
  "mir_axi_regs.sv@s/rdata_q <= read_value;/rdata_q <= (read_index == INDEX_ITER \&\& write_fire) ? {24'h0, s_axi_wdata[7:0]} : read_value;/@tb_axi_regs"
  "mir_search.sv@s/if (trial_score\[2\*pair+1\] > trial_score\[2\*pair\]) begin/if (trial_score[2*pair+1] >= trial_score[2*pair]) begin/@tb_search"
  "mir_search.sv@s/assign moved = (iteration_q == 8'd1) | better;/assign moved = better;/@tb_search"
  "mir_search.sv@s/assign ended_min = ~moved \& (half_step < min_step_q);/assign ended_min = ~moved \& (half_step <= min_step_q);/@tb_search"
  "mir_search.sv@s/x_plus_q <= x_plus_clamped ? 7'sd48 : x_plus_sum\[6:0\];/x_plus_q <= x_plus_sum[6:0];/@tb_search"
  "mir_result.sv@s/valid_q <= 1'b0;\$/valid_q <= valid_q;/@tb_start"
  "mir_reset_sync.sv@s/assign rst_n_out = test_mode ? rst_n_in : sync_stage2_q;/assign rst_n_out = test_mode ? rst_n_in : sync_stage1_q;/@tb_start"
  "mir_sync2.sv@s/assign q = sync_stage2_q;/assign q = sync_stage1_q;/@tb_axi_regs"
)

caught=0
index=0
for entry in "${mutants[@]}"; do
  IFS='@' read -r file expression top <<< "$entry"
  index=$((index + 1))
  work="$out/mutant$index"
  rm -rf "$work"
  mkdir -p "$work/rtl"
  cp "$root"/rtl/mir_*.sv "$work/rtl/"
  sed -i "$expression" "$work/rtl/$file"
  if cmp -s "$root/rtl/$file" "$work/rtl/$file"; then
    echo "mutant $index ($file): expression did not apply"
    status=1
    continue
  fi
  if run_bench "$top" "$work/rtl" "$work"; then
    echo "mutant $index ($file, $top): survived"
    status=1
  else
    echo "mutant $index ($file, $top): caught"
    caught=$((caught + 1))
  fi
done
echo "mutants: $caught caught of ${#mutants[@]}"
exit $status
