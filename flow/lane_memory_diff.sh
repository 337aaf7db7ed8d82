#!/usr/bin/env bash
# ============================================================================
# lane_memory_diff.sh : the dechirp lane against an earlier form of itself
# ============================================================================
# Usage: flow/lane_memory_diff.sh <commit> <build folder> [seeds]
# Takes rtl/lane/dechirp_lane.sv at <commit> from the repository's history,
# renames it dechirp_lane_ref, and runs tb/lane/lane_memory_diff_tb.sv, which
# compares every output of both in every cycle. Fails when git cannot give the
# file, when the simulator fails, or when any cycle differs.
set -euo pipefail
commit=$1
out=$2
seeds=${3:-"1 2 3"}
mkdir -p "$out"
git show "$commit:rtl/lane/dechirp_lane.sv" | sed 's/^module dechirp_lane$/module dechirp_lane_ref/' > "$out/dechirp_lane_ref.sv"
grep -q "^module dechirp_lane_ref" "$out/dechirp_lane_ref.sv"
verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --x-assign 0 --x-initial 0 \
    -Mdir "$out/obj" -o ../Vdiff --top-module lane_memory_diff_tb \
    tb/ecp5/MULT18X18D.v rtl/common/olr_pkg.sv rtl/lane/lane_pkg.sv rtl/lane/lane_multiplier.sv \
    rtl/lane/lane_nco_table.sv rtl/lane/dechirp_lane.sv "$out/dechirp_lane_ref.sv" \
    tb/lane/lane_memory_diff_tb.sv > "$out/build.log"
for seed in $seeds; do
  "$out/Vdiff" +seed="$seed" +cycles="${CYCLES:-300000}" | tee "$out/seed$seed.log"
  grep -q "lane_memory_diff: PASS" "$out/seed$seed.log"
done
