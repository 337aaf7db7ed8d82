# ============================================================================
# legalise_probe.py : floorplan pre-place with a snapshot of the legaliser
# ============================================================================
# Used instead of floorplan.py as the --pre-place script. It applies the same
# floorplan and keeps each cell's region, so that legalise_dump.sh can call
# snapshot() from inside a placer that has stopped writing its log.
import json
import os
import time
from collections import Counter, defaultdict

flow = globals().get("probe_flow") or os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
probe_out = os.environ.get("PROBE_OUT", ".")
regions_of = {}


class Recorder:
    def __init__(self, context):
        self.context = context

    def __getattr__(self, name):
        return getattr(self.context, name)

    def constrainCellToRegion(self, cell, region):
        regions_of[cell] = region
        return self.context.constrainCellToRegion(cell, region)


floorplan = {"__name__": "floorplan"}
exec(compile(open(os.path.join(flow, "floorplan.py")).read(), "floorplan.py", "exec"), floorplan)
letters = os.environ.get("FLOORPLAN_SET", "G")
if not globals().get("probe_attached"):
    floorplan["apply"](Recorder(ctx), letters)  # noqa: F821 (nextpnr provides ctx)
else:
    # Loaded by legalise_dump.sh into a placer that ran floorplan.py itself: the
    # regions of the plan are worked out again, without the pockets
    regions, rules, by_cluster = floorplan["plan"](letters)
    cells = floorplan["read_cells"](ctx)  # noqa: F821
    cluster_of = floorplan["clusters"](cells)
    regions_of.update(floorplan["assign"](cells, rules, by_cluster, cluster_of))
    if by_cluster:
        regions_of.update(floorplan["affinity"](ctx, cells, regions_of, cluster_of))  # noqa: F821


def net_of(cell, port):
    if port not in cell.ports or cell.ports[port].net is None:
        return None
    return cell.ports[port].net.name


def control(cell):
    value = lambda key: cell.params[key] if key in cell.params else None
    return (net_of(cell, "CLK"), net_of(cell, "LSR"), value("CLKMUX"), value("LSRMUX"), value("SRMODE"))


# Unplaced cells with their region and control set, and every logic tile's
# flip-flop control sets
def snapshot():
    lone = {name for name, record in floorplan["read_cells"](ctx).items()  # noqa: F821
            if record["type"] == "TRELLIS_FF" and not record["links"]}
    unplaced = {}
    for name, cell in ctx.cells:  # noqa: F821
        if cell.type in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW") and cell.bel is None:
            unplaced[name] = {"type": cell.type, "region": regions_of.get(name),
                              "control": control(cell) if cell.type == "TRELLIS_FF" else None}
    tiles = defaultdict(lambda: {"ff_bels": 0, "ff": Counter(), "lone_ff": 0, "regions": Counter()})
    for bel in ctx.getBels():  # noqa: F821
        kind = ctx.getBelType(bel)  # noqa: F821
        if kind not in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"):
            continue
        location = ctx.getBelLocation(bel)  # noqa: F821
        tile = tiles[f"{location.x},{location.y}"]
        cell = ctx.getBoundBelCell(bel)  # noqa: F821
        if kind == "TRELLIS_FF":
            tile["ff_bels"] += 1
        if cell is None:
            continue
        tile["regions"][regions_of.get(cell.name)] += 1
        if kind == "TRELLIS_FF":
            tile["ff"][repr(control(cell))] += 1
            tile["lone_ff"] += cell.name in lone
    stamp = time.strftime("%H%M%S")
    with open(os.path.join(probe_out, f"snapshot-{stamp}.json"), "w") as handle:
        json.dump({"time": stamp, "unplaced": unplaced, "tiles": tiles}, handle)
