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


def slack_ns(figures):
    """Setup slack in ns of a clock from its achieved and constrained frequency."""
    return 1000.0 / figures["constraint"] - 1000.0 / figures["achieved"]


def summarize(folder, fmax_out=None):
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
    if fmax_out is not None:
        fmax_out.update(report.get("fmax", {}))
    used = report.get("utilization", {})
    print("   " + "  ".join(f"{name} {used[name]['used']}/{used[name]['available']}"
                           for name in RESOURCES if name in used))
    return failures


def main():
    import argparse
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folders", nargs="+")
    parser.add_argument("--release", metavar="FOLDER",
                        help="apply the release rule with FOLDER as the committed seed")
    parser.add_argument("--margin", type=float, default=0.5)
    parser.add_argument("--margin-clocks", default="chan_clk,dsp_clk",
                        help="comma-separated clock-name fragments held to --margin")
    args = parser.parse_args()
    all_failures = {}
    fmax = {}
    for folder in args.folders:
        fmax[folder] = {}
        failures = summarize(folder, fmax[folder])
        if failures:
            all_failures[folder] = failures
    for folder, failures in all_failures.items():
        for f in failures:
            print(f"timing_summary: {folder}: {f}", file=sys.stderr)
    if not args.release:
        sys.exit(1 if all_failures else 0)

    # Release rule
    committed = args.release
    if committed not in args.folders:
        sys.exit(f"timing_summary: release rule: committed folder {committed} not among those given")
    broken = []
    if committed in all_failures:
        broken.append(f"committed seed {committed} fails: {'; '.join(all_failures[committed])}")
    others = [f for f in args.folders if f != committed and f not in all_failures]
    if not others:
        broken.append("no other seed meets every clock")
    fragments = [c.strip() for c in args.margin_clocks.split(",") if c.strip()]
    for folder in args.folders:
        clocks = fmax[folder]
        if not clocks:
            broken.append(f"{folder}: no timing figures, margin not shown")
            continue
        for fragment in fragments:
            named = {c: v for c, v in clocks.items() if fragment in c}
            if not named:
                broken.append(f"{folder}: no clock named like '{fragment}'")
            for clock, figures in sorted(named.items()):
                slack = slack_ns(figures)
                if slack < args.margin:
                    broken.append(f"{folder}: {clock} keeps {slack:.3f} ns, under {args.margin} ns")
    print(f"release rule: committed {committed}; others meeting every clock: "
          f"{', '.join(others) if others else 'none'}")
    for line in broken:
        print(f"release rule: {line}")
    print("release rule: " + ("MET" if not broken else "NOT MET"))
    sys.exit(1 if broken else 0)


if __name__ == "__main__":
    main()
