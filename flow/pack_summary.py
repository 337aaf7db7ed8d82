#!/usr/bin/env python3
# ============================================================================
# pack_summary.py : device use after packing, from a nextpnr-ecp5 log
# ============================================================================
"""Prints the packed device use of a --pack-only run and fails when the run
did not end normally, logged an error, or has no utilisation section, when a
line of that section does not parse, or when a resource is over its count."""

import re
import sys

LINE = re.compile(r"^Info:\s+([A-Za-z0-9_]+):\s+(\d+)/\s*(\d+)\s+(\d+)%$")
SHOWN = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "DCCA",
         "EHXPLLL", "IOLOGIC", "SIOLOGIC", "TRELLIS_IO"]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: pack_summary.py PACK.LOG")
    try:
        log = open(sys.argv[1], errors="replace").read().splitlines()
    except OSError as error:
        sys.exit(f"pack_summary: {error}")
    failures = [line for line in log if line.startswith("ERROR")]
    if not any("Program finished normally" in line for line in log):
        failures.append("log does not end normally")
    try:
        start = next(i for i, line in enumerate(log) if line.strip() == "Info: Device utilisation:")
    except StopIteration:
        failures.append("no device utilisation section")
        start = None
    used = {}
    if start is not None:
        for line in log[start + 1:]:
            if not line.strip() or not line.startswith("Info:"):
                break
            match = LINE.match(line.replace("\t", " ").rstrip())
            if not match:
                failures.append(f"unparsed line: {line.strip()}")
                continue
            name, count, total = match.group(1), int(match.group(2)), int(match.group(3))
            used[name] = (count, total)
            if count > total:
                failures.append(f"{name} over its count: {count} of {total}")
        for name in SHOWN:
            if name not in used:
                failures.append(f"no {name} line")
            else:
                count, total = used[name]
                print(f"pack: {name:14s} {count:6d} of {total:6d} ({100.0 * count / total:.0f}%)")
    for failure in failures:
        print(f"pack_summary: FAIL: {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
