#!/usr/bin/env python3
# =============================================================================
# ooc_summary.py : clock results of the network out-of-context runs
# =============================================================================

import json
import os
import sys

# rgmii_rxc is reported under the name of the rx_clk output that it drives
TARGETS = {"tx_clk": 166.0, "tx_clk90": 166.0, "rx_clk": 166.0, "ctrl_clk": 67.0, "dsp_clk": 100.0}

# Floors by seed: the figures recorded before the reset and clear repairs on that seed
# (tx on 7d85fe0 and ea7c968, rx on 3fc671a and ea7c968). A later run of the same seed
# must not fall below them, even where it meets the target. A seed missing here has no
# floor.
FLOORS = {
    "1": {"tx_clk": 163.3, "rx_clk": 185.7},
    "2": {"tx_clk": 174.7, "rx_clk": 178.0},
    "3": {"tx_clk": 159.5, "rx_clk": 180.2},
    "4": {"tx_clk": 154.2, "rx_clk": 194.3},
}


def main():
    folder, seeds = sys.argv[1], sys.argv[2:]
    failed = False
    for seed in seeds:
        path = os.path.join(folder, "report_%s.json" % seed)
        if not os.path.exists(path):
            print("seed %s: no report" % seed)
            failed = True
            continue
        report = json.load(open(path))
        clocks = report.get("fmax")
        if not clocks:
            print("seed %s: report has no fmax section" % seed)
            failed = True
            continue
        achieved = {}
        for name, target in TARGETS.items():
            entry = next((v for k, v in clocks.items() if k.split("$")[0] == name), None)
            if entry is None:
                print("seed %s: %-10s not in report" % (seed, name))
                failed = True
                continue
            achieved[name] = entry["achieved"]
            verdict = "met" if achieved[name] >= target else "MISSED"
            failed |= achieved[name] < target
            print("seed %s: %-10s %7.1f MHz, target %5.1f MHz, %s"
                  % (seed, name, achieved[name], target, verdict))

        # floors of this seed
        for name, floor in FLOORS.get(seed, {}).items():
            if name not in achieved:
                continue
            verdict = "held" if achieved[name] >= floor else "BELOW"
            failed |= achieved[name] < floor
            print("seed %s: %-10s %7.1f MHz, floor  %5.1f MHz, %s"
                  % (seed, name, achieved[name], floor, verdict))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
