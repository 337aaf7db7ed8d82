# ============================================================================
# floorplan.py : region constraints for the whole design (nextpnr pre-place)
# ============================================================================
# Run by nextpnr-ecp5 through --pre-place, with `ctx` given. The die is
# 127 x 96 tiles; y grows downwards. The multiplier rows lie at y = 10, 34
# and 58 (52 MULT18X18D each), the block RAM rows at y = 22, 46, 70 and 82
# (52 DP16KD each).
#
# Unconstrained placements (runs/top-pnr, runs 4 to 7) filled the middle
# multiplier row (52 of 52) and two block RAM rows, and the router could not
# clear the overuse around them. The regions below give each row a set
# share: channelizers 1 and 3, whose converters enter the left and right
# edges at y = 14 to 20, take the left and right halves of row 10 and of
# block RAM row 22; channelizers 0 and 2, entering at y = 35 to 44, take row
# 34 and block RAM row 46; the multipliers of the lanes, the decimators and
# the detector take row 58 (38 of 52). Each converter's capture logic stays
# in its channelizer's region, next to its pins.
#
# With FLOORPLAN_SET=B the two decimator lanes, whose rows of 500 bits between
# block RAM and adders made up the largest share of the overuse that was left
# after eight router iterations of run 8 (heap placement, decimators in the
# middle of the die), are also kept in the lower half, below the channelizers.
# Set C instead pairs each dechirp lane with the decimator lane it feeds and
# gives each pair one half of the lower two thirds, because the overuse that
# run 9 (set B) could not clear lay where both pairs and the tracking queues met
# right of the middle. Everything else is placed freely.
import os

LEFT, RIGHT = (1, 62), (64, 125)
UPPER, MIDDLE = (1, 27), (28, 50)

REGIONS = {
    # name: (x0, y0, x1, y1), inclusive
    "chan1": (LEFT[0], UPPER[0], LEFT[1], UPPER[1]),
    "chan3": (RIGHT[0], UPPER[0], RIGHT[1], UPPER[1]),
    "chan0": (LEFT[0], MIDDLE[0], LEFT[1], MIDDLE[1]),
    "chan2": (RIGHT[0], MIDDLE[0], RIGHT[1], MIDDLE[1]),
    "row58": (1, 52, 125, 64),
    "lower": (1, 52, 125, 94),
}
SET = os.environ.get("FLOORPLAN_SET", "B")
if SET not in ("A", "B", "C"):
    raise SystemExit(f"floorplan: unknown FLOORPLAN_SET {SET}")

# Cell name prefixes of each region, first match wins; a multiplier-only
# rule has a cell type
RULES = []
if SET == "C":
    REGIONS["lane0"] = (LEFT[0], 44, LEFT[1], 94)
    REGIONS["lane1"] = (RIGHT[0], 44, RIGHT[1], 94)
    for k in range(2):
        RULES.append((f"lane{k}", f"lanes.g_lane[{k}].", None))
        RULES.append((f"lane{k}", f"decimators.lanes[{k}].", None))
for k in range(4):
    for prefix in (f"g_channelizer[{k}].", f"capture.g_io[{k}].", f"capture.core.g_lane[{k}]."):
        RULES.append((f"chan{k}", prefix, None))
for prefix in ("lanes.", "decimators.", "detector."):
    RULES.append(("row58", prefix, "MULT18X18D"))
if SET == "B":
    RULES.append(("lower", "decimators.", None))
else:
    del REGIONS["lower"]


def apply(context):
    for name, (x0, y0, x1, y1) in REGIONS.items():
        context.createRectangularRegion(name, x0, y0, x1, y1)
    counts = {name: 0 for name in REGIONS}
    for cell_name, cell in context.cells:
        for region, prefix, cell_type in RULES:
            if cell_name.startswith(prefix) and (cell_type is None or cell.type == cell_type):
                context.constrainCellToRegion(cell_name, region)
                counts[region] += 1
                break
    for name, count in counts.items():
        print(f"floorplan {SET}: {count} cells in region {name} {REGIONS[name]}")
        if count == 0:
            raise SystemExit(f"floorplan: no cell matched region {name}")


apply(ctx)  # noqa: F821 (nextpnr provides ctx)
