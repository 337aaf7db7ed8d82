#!/usr/bin/env python3
# ============================================================================
# lutram_room.py : room left for LUT RAM in a placed design
# ============================================================================
"""Counts, in a placed or routed nextpnr JSON, the logic tiles that hold LUT RAM
and the logic tiles whose slices A to C hold no logic cell at all.

nextpnr-ecp5 packs each TRELLIS_DPR16X4 into one placement cluster that takes
slices A, B and C of one tile (four RAM LUTs and the write port's two blocked
LUTs). The static placer's strict legaliser places a cluster whole, cannot move
a cluster already placed, and legalises LUT RAM clusters after the carry chains,
among the LUT and flip-flop pairs. The count of tiles with slices A to C empty
at the end shows how little room was left for the last of them.

Usage: lutram_room.py <placed.json> [<logic tiles>]
"""

import json
import re
import sys
from collections import defaultdict

BEL = re.compile(r"X(\d+)/Y(\d+)/SLICE([A-D])\.")


def room(path, logic_tiles):
    design = json.load(open(path))
    module = next(iter(design["modules"].values()))
    tiles = defaultdict(lambda: {"A": 0, "B": 0, "C": 0, "D": 0, "ram": False})
    placed = 0
    for cell in module["cells"].values():
        if cell["type"] not in ("TRELLIS_COMB", "TRELLIS_RAMW"):
            continue
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        match = BEL.match(bel or "")
        if not match:
            raise SystemExit(f"lutram_room: {cell['type']} without a slice placement in {path}")
        placed += 1
        x, y, slice_letter = match.groups()
        tile = tiles[(int(x), int(y))]
        if cell["type"] == "TRELLIS_RAMW":
            tile["ram"] = True
        else:
            tile[slice_letter] += 1
    if not placed:
        raise SystemExit(f"lutram_room: no placed logic cell in {path}")
    used = len(tiles)
    ram = sum(1 for tile in tiles.values() if tile["ram"])
    free_abc = sum(1 for tile in tiles.values() if not tile["ram"] and not (tile["A"] or tile["B"] or tile["C"]))
    free_abc += logic_tiles - used
    print(f"{path}: {ram} tiles hold LUT RAM, {free_abc} of {logic_tiles} logic tiles have slices A to C empty")
    return ram, free_abc


if __name__ == "__main__":
    if len(sys.argv) not in (2, 3):
        raise SystemExit(__doc__)
    room(sys.argv[1], int(sys.argv[2]) if len(sys.argv) == 3 else 10455)
