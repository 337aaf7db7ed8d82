#!/usr/bin/env python3
# ============================================================================
# placement_png.py : small picture of a placed design, by unit
# ============================================================================

import json
import re
import sys
from collections import defaultdict

import matplotlib
matplotlib.use("Agg")
import matplotlib.pyplot as plt

import small_png

UNITS = ["capture", "g_channelizer[0]", "g_channelizer[1]", "g_channelizer[2]", "g_channelizer[3]",
         "lanes", "decimators", "detector", "network", "system"]
COLOURS = ["#1f77b4", "#d62728", "#ff7f0e", "#2ca02c", "#9467bd", "#8c564b", "#e377c2", "#17becf",
           "#bcbd22", "#7f7f7f"]


def unit_of(name):
    for unit in UNITS:
        if name.startswith(unit + ".") or name.startswith(unit + "_"):
            return unit
    return "other"


def main():
    source, target = sys.argv[1], sys.argv[2]
    design = json.load(open(source))
    module = next(m for m in design["modules"].values() if m.get("attributes", {}).get("top"))
    points = defaultdict(list)
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if match:
            points[unit_of(name)].append((int(match.group(1)), int(match.group(2))))
    figure, axes = plt.subplots(figsize=(6.4, 5.0), dpi=72)
    # Cells of no named unit go underneath in grey; each site is jittered so that the
    # cells of one tile spread over it.
    for unit, colour in zip(["other"] + UNITS, ["#d0d0d0"] + COLOURS):
        if points[unit]:
            xs, ys = zip(*points[unit])
            jitter = [(hash((x, y, k)) % 100) / 100 - 0.5 for k, (x, y) in enumerate(points[unit])]
            xs = [x + j for x, j in zip(xs, jitter)]
            ys = [y + (j * 7919 % 1) - 0.5 for y, j in zip(ys, jitter)]
            axes.scatter(xs, ys, s=1.2, c=colour, label=f"{unit} ({len(xs)})", linewidths=0)
    axes.set_xlim(0, 127)
    axes.set_ylim(96, 0)
    axes.set_aspect("equal")
    axes.set_title(sys.argv[3] if len(sys.argv) > 3 else "placement")
    axes.legend(fontsize=5, markerscale=12, loc="center left", bbox_to_anchor=(1.0, 0.5))
    figure.tight_layout()
    small_png.save(figure, target)


if __name__ == "__main__":
    main()
