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
# With set B the two decimator lanes, whose rows of 500 bits between
# block RAM and adders made up the largest share of the overuse that was left
# after eight router iterations of run 8 (heap placement, decimators in the
# middle of the die), are also kept in the lower half, below the channelizers.
# Set C instead pairs each dechirp lane with the decimator lane it feeds and
# gives each pair one side of the lower half, because the overuse that run 9
# (set B) could not clear lay where both pairs and the tracking queues met
# right of the middle.
#
# Set D keeps the detector's accumulator and FFT in the middle of the lower
# half with the 20 multipliers in the middle of row 58, SRAM A's port and
# controller along the top edge next to its pins and SRAM B's in the lower
# right corner, because the first finished route (run 9, set A) had the dsp
# path cross the die four times inside the accumulator and the mem path start
# at a synchronizer of SRAM A's port placed 95 columns from the controller.
# Everything else is placed freely.
import os

# A set names its rule groups: A (the channelizers and row 58) is always in,
# B, C and D add to it
SET = os.environ.get("FLOORPLAN_SET", "B")
if not SET or set(SET) - set("ABCD") or ("C" in SET and ("B" in SET or "D" in SET)):
    raise SystemExit(f"floorplan: unknown FLOORPLAN_SET {SET}")

# The static placer's strict legaliser did not finish in 30 minutes on set C,
# whose lane regions overlapped the channelizers' (run 10), nor in 14 minutes on
# set D with its regions kept apart (run 12), so B, which routed in runs 10 and
# 12, is the default. Set D keeps the top rows for SRAM A's port and controller.
LEFT, RIGHT = (1, 62), (64, 125)
UPPER, MIDDLE = ((10, 27) if "D" in SET else (1, 27)), (28, 50)

REGIONS = {
    # name: (x0, y0, x1, y1), inclusive
    "chan1": (LEFT[0], UPPER[0], LEFT[1], UPPER[1]),
    "chan3": (RIGHT[0], UPPER[0], RIGHT[1], UPPER[1]),
    "chan0": (LEFT[0], MIDDLE[0], LEFT[1], MIDDLE[1]),
    "chan2": (RIGHT[0], MIDDLE[0], RIGHT[1], MIDDLE[1]),
    "row58": (1, 52, 125, 64),
    "lower": (1, 52, 125, 94),
}

# Cell name prefixes of each region, first match wins; a multiplier-only
# rule has a cell type
RULES = []
if "D" in SET:
    # The lanes' and decimators' multipliers keep to either end of row 58, which
    # leaves 22 sites of the row to the accumulator's 20.
    REGIONS["fft"] = (38, 51, 88, 94)
    REGIONS["row58_left"] = (1, 52, 37, 64)
    REGIONS["row58_right"] = (89, 52, 125, 64)
    REGIONS["sram_a"] = (1, 1, 125, 9)
    REGIONS["sram_b"] = (90, 65, 125, 94)
    RULES.append(("fft", "detector.accumulator.", None))
    for k, side in ((0, "row58_left"), (1, "row58_right")):
        RULES.append((side, f"lanes.g_lane[{k}].", "MULT18X18D"))
        RULES.append((side, f"decimators.lanes[{k}].", "MULT18X18D"))
    RULES.append(("sram_a", "detector.sram_a.", None))
    RULES.append(("sram_b", "detector.sram_b.", None))
if "C" in SET:
    REGIONS["lane0"] = (LEFT[0], 51, LEFT[1], 94)
    REGIONS["lane1"] = (RIGHT[0], 51, RIGHT[1], 94)
    for k in range(2):
        RULES.append((f"lane{k}", f"lanes.g_lane[{k}].", None))
        RULES.append((f"lane{k}", f"decimators.lanes[{k}].", None))
for k in range(4):
    for prefix in (f"g_channelizer[{k}].", f"capture.g_io[{k}].", f"capture.core.g_lane[{k}]."):
        RULES.append((f"chan{k}", prefix, None))
if "D" in SET:
    del REGIONS["row58"]
else:
    for prefix in ("lanes.", "decimators.", "detector."):
        RULES.append(("row58", prefix, "MULT18X18D"))
if "B" in SET:
    RULES.append(("lower", "decimators.", None))
else:
    del REGIONS["lower"]


# I/O cells keep the sites of their pins
FABRIC = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D"}


def apply(context):
    for name, (x0, y0, x1, y1) in REGIONS.items():
        context.createRectangularRegion(name, x0, y0, x1, y1)
    counts = {name: 0 for name in REGIONS}
    for cell_name, cell in context.cells:
        if cell.type not in FABRIC:
            continue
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
