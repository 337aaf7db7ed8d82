#!/usr/bin/env bash
# ============================================================================
# pnr.sh : place and route one seed on the LFE5U-85F-7 CABGA554
# ============================================================================
set -euo pipefail

netlist=$1
constraints=$2
out=$3
seed=$4

mkdir -p "$out"
rm -f "$out/olr_top.config" "$out/report.json"

# Placement and routing; HEATMAP=1 writes the router's congestion maps, and
# FLOORPLAN=0 leaves out the region constraints of flow/floorplan.py
status=0
extra=()
[ "${HEATMAP:-0}" = 1 ] && extra+=(--router2-heatmap "$out/heat")
[ "${FLOORPLAN:-1}" = 1 ] && extra+=(--pre-place "$(dirname "$0")/floorplan.py")
[ "${PLACER:-static}" = heap ] && extra+=(--parallel-refine)
rm -f "$out/stalled"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 "${extra[@]}" \
    --json "$netlist" --lpf "$constraints" \
    --placer "${PLACER:-static}" --threads "${PNR_THREADS:-4}" \
    --router "${ROUTER:-router2}" --seed "$seed" \
    --report "$out/report.json" --detailed-timing-report \
    --write "$out/routed.json" \
    --textcfg "$out/olr_top.config" \
    --log "$out/pnr.log" > "$out/pnr.out" 2>&1 &
pnr_pid=$!

# The static placer's strict legaliser writes nothing while it works, and on
# some placements it rips cells up and puts them back without end
# (runs/top-pnr, runs 15, 20 and 21). A run whose log has ended on
# "Strict legalising" for LEGALISE_LIMIT seconds (2,400 unless set; the
# slowest that finished took about 1,200) is stopped and marked stalled, which
# the summary reports as a failure.
limit=${LEGALISE_LIMIT:-2400}
poll=$(( limit < 60 ? 2 : 30 ))
while kill -0 "$pnr_pid" 2>/dev/null; do
  sleep "$poll"
  [ -f "$out/pnr.log" ] || continue
  if tail -n 1 "$out/pnr.log" | grep -q "^Info: Strict legalising"; then
    idle=$(( $(date +%s) - $(stat -c %Y "$out/pnr.log") ))
    if [ "$idle" -ge "$limit" ]; then
      echo "no output for $idle s after: $(tail -n 1 "$out/pnr.log")" > "$out/stalled"
      kill "$pnr_pid" 2>/dev/null || true
    fi
  fi
done
wait "$pnr_pid" || status=$?
echo "$status" > "$out/exit_status"

# Placement picture
if [ -f "$out/routed.json" ]; then
  python3 "$(dirname "$0")/placement_png.py" "$out/routed.json" "$out/placement.png" "seed $seed" || status=1
fi

# Summary, which fails on a missing report or an unmet clock
python3 "$(dirname "$0")/timing_summary.py" "$out" || status=1
exit "$status"
