#!/usr/bin/env bash
# ============================================================================
# legalise_dump.sh : snapshot of a placer started with legalise_probe.py
# ============================================================================
# gdb stops the placer's main thread, which holds the Python lock, and runs
# snapshot() in it. A stop inside the allocator is let go and tried again,
# because the snapshot allocates too.
set -euo pipefail
pid=$1
export PROBE_DIR=$(cd "$(dirname "$0")" && pwd)
export PROBE_OUT=$(cd "${2:-.}" && pwd)
for attempt in 1 2 3 4 5 6 7 8 9 10; do
  result=$(timeout 900 gdb -p "$pid" -batch -nx -x "$PROBE_DIR/legalise_dump_gdb.py" 2>&1 \
           | grep "^probe:" || true)
  echo "$result"
  echo "$result" | grep -q "^probe: snapshot written" && exit 0
  sleep 2
done
echo "probe: no snapshot after 10 attempts"
exit 1
