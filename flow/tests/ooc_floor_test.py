#!/usr/bin/env python3
# ============================================================================
# ooc_floor_test.py : network out-of-context targets and floors on made-up reports
# ============================================================================
"""Writes made-up nextpnr reports and checks that ooc_summary.py passes only when
every clock meets its target and tx and rx hold the floor of their seed."""
import json
import os
import subprocess
import sys
import tempfile

SUMMARY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "tb", "net",
                       "ooc_summary.py")
OTHERS = {"tx_clk90": 180.0, "ctrl_clk": 90.0, "dsp_clk": 105.0}


def reports(root, name, figures):
    path = os.path.join(root, name)
    os.makedirs(path)
    for seed, (tx, rx) in figures.items():
        clocks = dict(OTHERS, tx_clk=tx, rx_clk=rx)
        fmax = {clock: {"achieved": value, "constraint": 166.0} for clock, value in clocks.items()}
        json.dump({"fmax": fmax}, open(os.path.join(path, "report_%s.json" % seed), "w"))
    return path


def main():
    good = {"1": (170.1, 190.2), "2": (175.0, 181.4), "3": (166.4, 180.2), "4": (168.9, 194.3)}
    cases = [
        ("targets met and floors held on seeds 1 to 4", good, "1 2 3 4", 0, None),
        ("tx and rx of 8b6d2fd on seeds 1 and 2", {"1": (154.2, 164.3), "2": (166.2, 180.3)},
         "1 2", 1, "seed 2: tx_clk       166.2 MHz, floor  174.7 MHz, BELOW"),
        ("seed 2 meets 166 MHz but rx falls below its floor", dict(good, **{"2": (175.0, 177.9)}),
         "1 2", 1, "seed 2: rx_clk       177.9 MHz, floor  178.0 MHz, BELOW"),
        ("seed 4 meets 166 MHz but rx falls below its floor", {"4": (168.9, 184.5)}, "4", 1,
         "seed 4: rx_clk       184.5 MHz, floor  194.3 MHz, BELOW"),
        ("seed 5 has no floor", {"5": (166.4, 166.1)}, "5", 0, None),
        ("a seed's report is missing", {"1": good["1"]}, "1 2", 1, "seed 2: no report"),
    ]
    failures = []
    with tempfile.TemporaryDirectory() as root:
        for number, (name, figures, seeds, expected, line) in enumerate(cases):
            folder = reports(root, "case%d" % number, figures)
            run = subprocess.run([sys.executable, SUMMARY, folder] + seeds.split(),
                                 capture_output=True, text=True)
            right = (run.returncode == 0) == (expected == 0)
            if line is not None and line not in run.stdout.splitlines():
                right = False
            verdict = "as it must" if right else "WRONG"
            print("ooc_floor_test: %s: %s, %s" % (name, "passes" if run.returncode == 0
                                                 else "fails", verdict))
            if not right:
                print(run.stdout, end="")
                failures.append(name)
    if failures:
        sys.exit("ooc_floor_test: %d case(s) wrong" % len(failures))


if __name__ == "__main__":
    main()
