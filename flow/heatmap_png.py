#!/usr/bin/env python3
# ============================================================================
# heatmap_png.py : router2 congestion by tile, one or more iterations
# ============================================================================

import sys

import matplotlib
matplotlib.use("Agg")
import matplotlib.pyplot as plt

import small_png

MULTIPLIER_ROWS = (10, 34, 58)
BLOCK_RAM_ROWS = (22, 46, 70, 82)


def load(path):
    # One line per column x, one value per row y
    rows = []
    for line in open(path):
        values = [int(v) for v in line.strip().split(",") if v != ""]
        if values:
            rows.append(values)
    if not rows:
        sys.exit(f"heatmap_png: {path} holds no values")
    return [[rows[x][y] for x in range(len(rows))] for y in range(len(rows[0]))]


def main():
    if len(sys.argv) < 5 or (len(sys.argv) - 3) % 2:
        sys.exit("usage: heatmap_png.py OUTPUT.png TITLE CSV LABEL [CSV LABEL ...]")
    target, title = sys.argv[1], sys.argv[2]
    maps = [(load(sys.argv[k]), sys.argv[k + 1]) for k in range(3, len(sys.argv), 2)]
    figure, axes = plt.subplots(1, len(maps), figsize=(3.6 * len(maps), 3.3), dpi=72, squeeze=False)
    for axis, (grid, label) in zip(axes[0], maps):
        image = axis.imshow(grid, cmap="inferno", interpolation="nearest", aspect="equal")
        for y in MULTIPLIER_ROWS:
            axis.axhline(y, color="#40c0ff", linewidth=0.5)
        for y in BLOCK_RAM_ROWS:
            axis.axhline(y, color="#60ff60", linewidth=0.5, linestyle=":")
        total = sum(sum(row) for row in grid)
        axis.set_title(f"{label}: overuse {total}", fontsize=7)
        axis.tick_params(labelsize=5)
        figure.colorbar(image, ax=axis, fraction=0.035).ax.tick_params(labelsize=5)
    figure.suptitle(title + " (blue: multiplier rows, green: block RAM rows)", fontsize=7)
    figure.tight_layout()
    small_png.save(figure, target)


if __name__ == "__main__":
    main()
