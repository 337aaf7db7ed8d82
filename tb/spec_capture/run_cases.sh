#!/usr/bin/env bash
# ============================================================================
# run_cases.sh : run testbench cases side by side, fail on any miss
# ============================================================================
set -u
build=$1; shift
status=0
# three cases at a time, the share of the machine a test may take
printf '%s\n' "$@" | xargs -P 3 -I{} sh -c \
  'timeout 600 "$1/obj/spec_capture_tb" +case="$2" >"$1/$2.log" 2>&1' sh "$build" {}
for name in "$@"; do
  if grep -q "^PASS spec_capture $name\$" "$build/$name.log"; then
    echo "PASS spec_capture $name"
  else
    echo "FAIL spec_capture $name"
    grep -E "FAIL|Error|error" "$build/$name.log" | head -20
    status=1
  fi
done
exit $status
