#!/usr/bin/env python3
# ============================================================================
# timing_summary.py : per-clock figures of place-and-route runs
# ============================================================================
"""Prints achieved and constrained frequency of every clock for each run folder.

Exits non-zero when a folder has no report, a clock misses its constraint, or
nextpnr ended with an error.
"""

import json
import os
import re
import sys

RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "TRELLIS_IO",
             "EHXPLLL", "DLLDELD", "DDRDLL", "ECLKSYNCB", "CLKDIVF", "IOLOGIC", "SIOLOGIC"]


def summarize(folder):
    failures = []
    report_path = os.path.join(folder, "report.json")
    status_path = os.path.join(folder, "exit_status")
    log_path = os.path.join(folder, "pnr.log")
    status = open(status_path).read().strip() if os.path.exists(status_path) else "missing"
    print(f"== {folder}  nextpnr exit status {status}")
    if status != "0":
        failures.append(f"nextpnr exit status {status}")
    stalled_path = os.path.join(folder, "stalled")
    if os.path.exists(stalled_path):
        note = open(stalled_path).read().strip()
        print(f"   stalled in strict legalisation: {note}")
        failures.append("stalled in strict legalisation")
    if not os.path.exists(log_path):
        failures.append("no pnr.log")
    else:
        log = open(log_path, errors="replace").read().splitlines()
        errors = [line.strip() for line in log if line.startswith("ERROR")]
        for line in errors[:5]:
            print("   ", line)
        hold = [line for line in log if "Hold/min time violation for" in line]
        print(f"   hold: {len(hold)} violations reported")
        if hold:
            failures.append(f"{len(hold)} hold violations")
        if not any("Program finished normally" in line for line in log) and status == "0":
            failures.append("log does not end normally")
    if not os.path.exists(report_path):
        failures.append("no report.json")
        # Figures from the last timing analysis in the log
        fmax = {}
        if os.path.exists(log_path):
            pattern = re.compile(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
            for line in open(log_path, errors="replace"):
                match = pattern.search(line)
                if match:
                    fmax[match.group(1)] = {"achieved": float(match.group(2)), "constraint": float(match.group(4))}
        if not fmax:
            return failures
        print("   (figures from the log's last timing analysis)")
        report = {"fmax": fmax}
    else:
        report = json.load(open(report_path))
    if "fmax" not in report or not report["fmax"]:
        failures.append("report has no fmax section")
    print(f"   {'clock':40s} {'achieved MHz':>13s} {'target MHz':>11s}  result")
    for clock, figures in sorted(report.get("fmax", {}).items()):
        achieved, target = figures["achieved"], figures["constraint"]
        verdict = "met" if achieved >= target else "MISSED"
        if achieved < target:
            failures.append(f"{clock} {achieved:.2f} MHz < {target:.2f} MHz")
        print(f"   {clock:40s} {achieved:13.2f} {target:11.2f}  {verdict}")
    used = report.get("utilization", {})
    print("   " + "  ".join(f"{name} {used[name]['used']}/{used[name]['available']}"
                           for name in RESOURCES if name in used))
    return failures


def main():
    folders = sys.argv[1:]
    if not folders:
        sys.exit("timing_summary: no run folder given")
    all_failures = {}
    for folder in folders:
        failures = summarize(folder)
        if failures:
            all_failures[folder] = failures
    for folder, failures in all_failures.items():
        for f in failures:
            print(f"timing_summary: {folder}: {f}", file=sys.stderr)
    sys.exit(1 if all_failures else 0)


if __name__ == "__main__":
    main()
