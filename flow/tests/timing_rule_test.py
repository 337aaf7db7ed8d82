#!/usr/bin/env python3
# ============================================================================
# timing_rule_test.py : the release rule of timing_summary.py on made-up runs
# ============================================================================
"""Builds run folders with made-up reports and checks that the release rule
passes only when the committed seed and one other meet every clock and every
folder keeps 0.5 ns on chan and dsp. Each bad case must make the rule fail."""
import json
import os
import subprocess
import sys
import tempfile

SUMMARY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "timing_summary.py")
TARGETS = {"$glbnet$chan_clk": 100.0, "$glbnet$dsp_clk": 75.0, "$glbnet$mem_clk": 133.33}


def folder(root, name, achieved, exit_status="0"):
    path = os.path.join(root, name)
    os.makedirs(path)
    fmax = {c: {"achieved": achieved[c], "constraint": t} for c, t in TARGETS.items()}
    json.dump({"fmax": fmax}, open(os.path.join(path, "report.json"), "w"))
    open(os.path.join(path, "exit_status"), "w").write(exit_status + "\n")
    open(os.path.join(path, "pnr.log"), "w").write("Info: Program finished normally.\n")
    return path


def rule(folders, committed):
    run = subprocess.run([sys.executable, SUMMARY, "--release", committed] + folders,
                         capture_output=True, text=True)
    return run.returncode


def main():
    good = {"$glbnet$chan_clk": 109.91, "$glbnet$dsp_clk": 85.29, "$glbnet$mem_clk": 175.84}
    mem_miss = dict(good, **{"$glbnet$mem_clk": 132.84})
    thin_dsp = dict(good, **{"$glbnet$dsp_clk": 76.06})      # 0.19 ns to spare
    thin_chan = dict(good, **{"$glbnet$chan_clk": 102.0})    # 0.196 ns to spare
    failures = []
    with tempfile.TemporaryDirectory() as root:
        s1 = folder(root, "s1", good)
        s2 = folder(root, "s2", mem_miss)
        s3 = folder(root, "s3", good)
        s4 = folder(root, "s4", thin_dsp)
        s5 = folder(root, "s5", thin_chan)
        s6 = folder(root, "s6", good, exit_status="1")
        cases = [
            ("committed and one other meet, one misses mem", [s1, s2, s3], s1, 0),
            ("committed misses mem", [s2, s1, s3], s2, 1),
            ("no other seed meets", [s1, s2], s1, 1),
            ("a reported seed keeps 0.19 ns of dsp", [s1, s3, s4], s1, 1),
            ("a reported seed keeps 0.20 ns of chan", [s1, s3, s5], s1, 1),
            ("the other seed's nextpnr failed", [s1, s6], s1, 1),
            ("a folder with no report", [s1, s3, os.path.join(root, "none")], s1, 1),
        ]
        for name, folders, committed, expected in cases:
            got = rule(folders, committed)
            verdict = "as it must" if (got == 0) == (expected == 0) else "WRONG"
            print(f"timing_rule_test: {name}: {'passes' if got == 0 else 'fails'}, {verdict}")
            if verdict == "WRONG":
                failures.append(name)
    if failures:
        sys.exit(f"timing_rule_test: {len(failures)} case(s) wrong")


if __name__ == "__main__":
    main()
