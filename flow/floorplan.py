# ============================================================================
# floorplan.py : region constraints for the whole design (nextpnr pre-place)
# ============================================================================
# Run by nextpnr-ecp5 through --pre-place, with `ctx` given. The die is
# 127 x 96 tiles and y grows downwards. Logic tiles fill x = 2 to 124 and
# y = 2 to 93, except for the multiplier rows at y = 10, 34 and 58 (52
# MULT18X18D each) and the block RAM rows at y = 22, 46, 70 and 82 (52 DP16KD
# each).
#
# Unconstrained placements (runs/top-pnr, runs 4 to 8) filled the middle
# multiplier row and two block RAM rows, and the router could not clear the
# overuse around them. Set A gives each channelizer and its converter's
# capture logic a quarter of the upper half, next to its pins, with a share
# of that quarter's multiplier and block RAM rows, and puts the other
# multipliers in row 58. Set B also keeps the decimators in the lower half.
#
# The static placer's strict legaliser places a whole placement cluster at
# once (a flip-flop with the LUT that drives its D input, a carry chain, a
# LUT RAM slice) and has no way out when the members of a cluster lie in two
# regions that do not overlap. Yosys names a cell after the net it drives,
# so a cluster can mix the names of two units where logic was shared between
# them. Sets C and D had such clusters (between the two lanes and between the
# two SRAM ports) and never left legalisation (runs/top-floorplan). The check
# below refuses such a plan before any cell is constrained. It also refuses a
# plan whose regions cannot hold their cells, or whose block RAM or multiplier
# region ends between two block columns, where the refining annealer can hang.
#
# Sets E and F constrain whole clusters, each to the region that most of its
# named members ask for. Both put the detector's reader and accumulator in the
# middle of the lower half, with its block RAM rows and the middle of
# multiplier row 58, and each SRAM port and controller next to its pins. Set E
# also pairs each dechirp lane and its crossing with the decimator lane it
# feeds on one side of the lower half, while F keeps the decimators in the
# lower half as B does. Set G is F without the detector's region, and placed
# with less wirelength than B on seeds 1 and 2. Set H is G with each dechirp
# lane kept on one side of the lower half, which the free lanes of G spread
# over half the die (runs/top-pnr, run 20). Set I is G with each decimator lane
# kept on one side of the lower half, below multiplier row 58, where G let lane
# 1 spread from x = 5 to 107 (runs/top-pnr, run 31).
#
# The static placer legalises placement clusters largest first and lone
# flip-flops last, and a flip-flop can only join a tile whose flip-flops share
# its clock and set/reset net. The regions are open to unconstrained logic,
# which fills them until nearly every tile holds a flip-flop, so a small
# control set whose flip-flops are all lone (a reset synchronizer) finds no
# tile left in its region. The legaliser then evicts lone flip-flops of other
# sets and is evicted in turn, without end (runs/legaliser-stall). With
# FLOORPLAN_POCKETS=1, the default, such sets get pocket tiles spread over
# their region or, unconstrained, over the die, which no other cell may enter.
# FLOORPLAN_POCKETS=2 keeps pockets in the regions only, for the lone
# flip-flops of every small set there, and of every mostly lone set of up to
# POCKET_REGION_LIMIT in a region that overlaps no larger one. It placed every
# seed of release 1.0, but no seed of the netlist with the network's holder and
# settings resets, where the die-wide pockets placed half (runs/top-pnr, run
# 38). FLOORPLAN_POCKETS=0 leaves them out.
import math
import os
from collections import Counter, defaultdict

# ----------------------------------------------------------------------------
# Plans
# ----------------------------------------------------------------------------
FABRIC = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D"}

# A region may hold at most this share of its logic tiles, because the
# legaliser rips up one cell at a time and needs free tiles to land in.
TILE_LIMIT = 0.85

# Control sets whose flip-flops are all lone and number at most this many get
# pocket tiles, twice the tiles that they need and two more per region. The
# legaliser places each flip-flop on its own and may open a new tile for it.
# A tile per pocket flip-flop took the last free tiles of a region from the
# larger sets instead (runs/legaliser-stall).
POCKET_SET_LIMIT = 24
POCKET_SPARE = 2

# In a region that overlaps no larger one, mode 2 also takes the lone
# flip-flops of sets up to this size whose flip-flops are mostly lone. Such a
# set opens few tiles with its clustered flip-flops, where its lone ones could
# join. On seed 7 of run 33 the last lone flip-flops of the capture clock's set
# without a reset (130 of 201) found every tile of their region held by another
# set and evicted one another without end (runs/legaliser-stall, section 5).
# Pocketing every set up to this size took the last free tiles from the
# regions' LUT RAM instead.
POCKET_REGION_LIMIT = 1000

# Each converter and SRAM region holds back this share of its logic tiles,
# spread over its box, for its own cells. The unconstrained logic, whose
# clusters the legaliser places before a region's lone cells and smaller LUT
# RAM clusters, filled the boxes: on seed 4 of the netlist of c56d85a it took
# 625 of chan0's 1,281 tiles, where the network's pins lie, and 321 LUTs and
# 236 flip-flops of converter 0's capture lane found no tile; with the
# converter regions held, on seed 7, 811 of SRAM B's 924 tiles held logic,
# most of it unconstrained, and SRAM B's request FIFO LUT RAM found none
# (runs/top-pnr, runs 40 to 42). The legaliser stalled on both.
# FLOORPLAN_HOLD=0 leaves the held tiles out, and FLOORPLAN_HOLD_REGIONS
# names the region prefixes held (comma-separated).
HOLD_SHARE = 0.08
HOLD_PREFIXES = ("chan", "sram")


def plan(letters):
    """Regions (x0, y0, x1, y1, inclusive) and rules (region, name prefix,
    cell type or None) of a set; the first matching rule wins."""
    if not letters or set(letters) - set("ABCDEFGHI") or ("C" in letters and ("B" in letters or "D" in letters)) \
            or (set(letters) & set("EFGHI") and len(letters) > 1):
        raise SystemExit(f"floorplan: unknown FLOORPLAN_SET {letters}")
    if letters in ("E", "F", "G", "H", "I"):
        return plan_by_cluster(pair_lanes=letters == "E", detector=letters in ("E", "F"),
                               lane_sides=letters == "H", decimator_sides=letters == "I")

    left, right = (1, 62), (64, 125)
    upper, middle = ((10, 27) if "D" in letters else (1, 27)), (28, 50)
    regions = {
        "chan1": (left[0], upper[0], left[1], upper[1]),
        "chan3": (right[0], upper[0], right[1], upper[1]),
        "chan0": (left[0], middle[0], left[1], middle[1]),
        "chan2": (right[0], middle[0], right[1], middle[1]),
        "row58": (1, 52, 125, 64),
        "lower": (1, 52, 125, 94),
    }
    rules = []
    if "D" in letters:
        regions["fft"] = (38, 51, 88, 94)
        regions["row58_left"] = (1, 52, 37, 64)
        regions["row58_right"] = (89, 52, 125, 64)
        regions["sram_a"] = (1, 1, 125, 9)
        regions["sram_b"] = (90, 65, 125, 94)
        rules.append(("fft", "detector.accumulator.", None))
        for k, side in ((0, "row58_left"), (1, "row58_right")):
            rules.append((side, f"lanes.g_lane[{k}].", "MULT18X18D"))
            rules.append((side, f"decimators.lanes[{k}].", "MULT18X18D"))
        rules.append(("sram_a", "detector.sram_a.", None))
        rules.append(("sram_b", "detector.sram_b.", None))
    if "C" in letters:
        regions["lane0"] = (left[0], 51, left[1], 94)
        regions["lane1"] = (right[0], 51, right[1], 94)
        for k in range(2):
            rules.append((f"lane{k}", f"lanes.g_lane[{k}].", None))
            rules.append((f"lane{k}", f"decimators.lanes[{k}].", None))
    rules += channelizer_rules()
    if "D" in letters:
        del regions["row58"]
    else:
        for prefix in ("lanes.", "decimators.", "detector."):
            rules.append(("row58", prefix, "MULT18X18D"))
    if "B" in letters:
        rules.append(("lower", "decimators.", None))
    else:
        del regions["lower"]
    return regions, rules, False


def channelizer_rules():
    # A channel's state, its copies of the shared release flags and its copy of
    # the register request belong with its converter. Left free, the copies
    # settled by the shared logic that loads them, and the channel's own read
    # decision went out to them and back across the die (runs/top-pnr, run 18).
    rules = []
    for k in range(4):
        for prefix in (f"g_channelizer[{k}].", f"capture.g_io[{k}].", f"capture.core.g_lane[{k}].",
                       f"capture.core.release_logic.g_channel[{k}].", f"capture.core.g_register[{k}].",
                       f"capture.core.g_bus[{k}]."):
            rules.append((f"chan{k}", prefix, None))
    return rules


def plan_by_cluster(pair_lanes, detector, lane_sides=False, decimator_sides=False):
    regions = {
        # channelizers and captures, as set A
        "chan1": (1, 1, 62, 27),
        "chan3": (64, 1, 125, 27),
        "chan0": (1, 28, 62, 50),
        "chan2": (64, 28, 125, 50),

        # SRAM A pads span x = 4 to 107 of the top edge, SRAM B pads the right
        # edge from y = 47 down and the corner below it
        "sram_a": (1, 1, 110, 9),
        "sram_b": (104, 47, 125, 94),
    }
    rules = []

    # Set E pairs each lane with its decimator on one side of the lower half,
    # set F keeps both decimators in the lower half and the lanes free, as B
    if pair_lanes:
        regions["lane0"] = (1, 51, 62, 94)
        regions["lane1"] = (64, 51, 125, 94)
        regions["row58_left"] = (1, 52, 37, 64)
        regions["row58_right"] = (89, 52, 125, 64)
        for k, side in ((0, "row58_left"), (1, "row58_right")):
            rules.append((side, f"lanes.g_lane[{k}].", "MULT18X18D"))
            rules.append((side, f"decimators.lanes[{k}].", "MULT18X18D"))
        for k in range(2):
            for prefix in (f"lanes.g_lane[{k}].", f"lanes.g_crossing[{k}].", f"decimators.lanes[{k}]."):
                rules.append((f"lane{k}", prefix, None))
    else:
        regions["row58"] = (1, 52, 125, 64)
        regions["lower"] = (1, 52, 125, 94)
        rules.append(("row58", "lanes.", "MULT18X18D"))
        rules.append(("row58", "decimators.", "MULT18X18D"))
        if not detector:
            rules.append(("row58", "detector.", "MULT18X18D"))
        if decimator_sides:
            regions["decimator0"] = (1, 65, 62, 94)
            regions["decimator1"] = (64, 65, 125, 94)
            for k in range(2):
                rules.append((f"decimator{k}", f"decimators.lanes[{k}].", None))
        rules.append(("lower", "decimators.", None))
    if lane_sides:
        regions["lane0"] = (1, 51, 62, 94)
        regions["lane1"] = (64, 51, 125, 94)
        for k in range(2):
            rules.append((f"lane{k}", f"lanes.g_lane[{k}].", None))
    if detector:
        regions["detector"] = (40, 44, 88, 94)
        rules.append(("detector", "detector.accumulator.", None))
        rules.append(("detector", "detector.reader.", None))
    rules.append(("sram_a", "detector.sram_a.", None))
    rules.append(("sram_b", "detector.sram_b.", None))
    rules += channelizer_rules()
    return regions, rules, True


# ----------------------------------------------------------------------------
# Design and device
# ----------------------------------------------------------------------------
def net_name(cell, port):
    if port not in cell.ports or cell.ports[port].net is None:
        return None
    return cell.ports[port].net.name


def driver_of(cell, port, driver_port):
    """Name of the cell driving `port` from its `driver_port`, if any."""
    if port not in cell.ports or cell.ports[port].net is None:
        return None
    driver = cell.ports[port].net.driver
    if driver.cell is None or driver.port != driver_port:
        return None
    return driver.cell.name


def param(cell, key):
    return cell.params[key] if key in cell.params else None


def read_cells(context):
    """Fabric cells as plain records; `links` names the cells that the
    packer put in the same placement cluster."""
    cells = {}
    for name, cell in context.cells:
        if cell.type not in FABRIC:
            continue
        record = {"type": cell.type, "links": []}
        if cell.type == "TRELLIS_FF":
            record["control"] = (net_name(cell, "CLK"), net_name(cell, "LSR"), param(cell, "CLKMUX"),
                                 param(cell, "LSRMUX"), param(cell, "SRMODE"))
            record["enable"] = (net_name(cell, "CE"), param(cell, "CEMUX"), param(cell, "GSR"))
            record["links"].append(driver_of(cell, "DI", "F"))
        elif cell.type == "TRELLIS_COMB":
            record["mode"] = param(cell, "MODE") or "LOGIC"
            record["links"] += [driver_of(cell, "FCI", "FCO"), driver_of(cell, "FXA", "OFX"),
                                driver_of(cell, "FXB", "OFX"), driver_of(cell, "F1", "F")]
        record["links"] = [link for link in record["links"] if link]
        cells[name] = record
    return cells


def read_sites(context):
    sites = defaultdict(Counter)
    for bel in context.getBels():
        bel_type = context.getBelType(bel)
        if bel_type in ("TRELLIS_COMB", "DP16KD", "MULT18X18D"):
            location = context.getBelLocation(bel)
            sites[(location.x, location.y)][bel_type] += 1
    return sites


# ----------------------------------------------------------------------------
# Clusters and regions
# ----------------------------------------------------------------------------
# Packer suffixes of the cells split from one carry or LUT RAM primitive
SPLIT_SUFFIXES = ("$CCU2_COMB", "$DPRAM_COMB", "$RAMW_BLOCK", "$RAMW_SLICE")


def clusters(cells):
    parent = {name: name for name in cells}

    def root(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    def join(a, b):
        if a in parent and b in parent:
            parent[root(a)] = root(b)

    bases = {}
    for name, record in cells.items():
        for link in record["links"]:
            join(name, link)
        for suffix in SPLIT_SUFFIXES:
            if suffix in name:
                base = name[:name.index(suffix)]
                join(name, bases.setdefault(base, name))
    return {name: root(name) for name in cells}


def rule_region(name, cell_type, rules):
    for region, prefix, only_type in rules:
        if name.startswith(prefix) and (only_type is None or cell_type == only_type):
            return region
    return None


def assign(cells, rules, by_cluster, cluster_of):
    wanted = {name: rule_region(name, record["type"], rules) for name, record in cells.items()}
    if not by_cluster:
        return {name: region for name, region in wanted.items() if region}

    # Majority of the named members, ties to the earlier rule
    order = {region: index for index, (region, _, _) in reversed(list(enumerate(rules)))}
    votes = defaultdict(Counter)
    for name, region in wanted.items():
        if region:
            votes[cluster_of[name]][region] += 1
    choice = {cluster: min(counts, key=lambda region: (-counts[region], order[region]))
              for cluster, counts in votes.items()}
    return {name: choice[cluster_of[name]] for name in cells if cluster_of[name] in choice}


def overlap(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def split_clusters(cells, regions, assignment, cluster_of):
    """Clusters whose members are sent to regions that do not overlap."""
    members = defaultdict(list)
    for name in cells:
        members[cluster_of[name]].append(name)
    faults = []
    for names in members.values():
        asked = sorted({assignment[name] for name in names if name in assignment})
        for index, first in enumerate(asked):
            for second in asked[index + 1:]:
                if not overlap(regions[first], regions[second]):
                    faults.append((first, second, names))
    return faults


# Cells of the capture core that Yosys named after the core's own vectors
# (head, lost_event, taken) carry no channel index, although each bit serves
# one channel, so no rule matched them. Left free, a channel's read decision
# went through them out of its region and back (runs/top-pnr, run 28). A
# cluster of such cells whose constrained neighbours all lie in one converter's
# region joins it; logic shared by the channels touches several and stays free.
AFFINITY_PREFIX = "capture.core."
AFFINITY_REGIONS = ("chan0", "chan1", "chan2", "chan3")
AFFINITY_FANOUT = 16
AFFINITY_PASSES = 2


def neighbours(context, names):
    wanted = set(names)
    found = defaultdict(set)
    for name, cell in context.cells:
        if name not in wanted:
            continue
        for _, port in cell.ports:
            net = port.net
            if net is None:
                continue
            users = list(net.users)
            if len(users) > AFFINITY_FANOUT:
                continue
            if net.driver.cell is not None:
                found[name].add(str(net.driver.cell.name))
            for user in users:
                found[name].add(str(user.cell.name))
        found[name].discard(name)
    return found


def affinity(context, cells, assignment, cluster_of):
    held = {cluster_of[name] for name in assignment}
    pending = defaultdict(list)
    for name, record in cells.items():
        if name.startswith(AFFINITY_PREFIX) and cluster_of[name] not in held \
                and record["type"] in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"):
            pending[cluster_of[name]].append(name)
    near = neighbours(context, [name for names in pending.values() for name in names])
    added = {}
    for _ in range(AFFINITY_PASSES):
        joined = {}
        for cluster, names in pending.items():
            asked = {assignment.get(other) or added.get(other) for name in names for other in near[name]}
            asked.discard(None)
            if len(asked) == 1 and next(iter(asked)) in AFFINITY_REGIONS:
                joined[cluster] = asked.pop()
        for cluster, region in joined.items():
            for name in pending.pop(cluster):
                added[name] = region
    return added


# ----------------------------------------------------------------------------
# Demand and supply
# ----------------------------------------------------------------------------
def chain_lengths(cells, cluster_of):
    """Slices of each carry chain, by cluster."""
    carry = Counter(cluster_of[name] for name, record in cells.items() if record.get("mode") == "CCU2")
    return {cluster: count // 2 for cluster, count in carry.items()}


def demand(names, cells, chains, cluster_of):
    kinds = Counter()
    control_sets = defaultdict(Counter)
    for name in names:
        record = cells[name]
        kinds[record["type"]] += 1
        if record["type"] == "TRELLIS_COMB":
            kinds[record["mode"]] += 1
        elif record["type"] == "TRELLIS_FF":
            control_sets[record["control"]][record["enable"]] += 1

    # Every flip-flop of a tile shares its clock and set/reset, every pair its
    # clock enable; a LUT RAM takes slices A to C of its own tile.
    ff_tiles = sum(math.ceil(sum(math.ceil(count / 2) for count in enables.values()) / 4)
                   for enables in control_sets.values())
    logic_slices = math.ceil(kinds["LOGIC"] / 2) + kinds["CCU2"] // 2
    ram_tiles = kinds["TRELLIS_RAMW"]
    comb_tiles = ram_tiles + math.ceil(max(0, logic_slices - ram_tiles) / 4)
    longest = max((chains.get(cluster_of[name], 0) for name in names), default=0)
    return {"COMB": kinds["TRELLIS_COMB"], "FF": kinds["TRELLIS_FF"], "sets": len(control_sets),
            "tiles": max(ff_tiles, comb_tiles), "DP16KD": kinds["DP16KD"], "MULT18X18D": kinds["MULT18X18D"],
            "chain": math.ceil(longest / 4)}


def supply(box, sites):
    x0, y0, x1, y1 = box
    tiles, columns = 0, set()
    blocks = Counter()
    for (x, y), counts in sites.items():
        if x0 <= x <= x1 and y0 <= y <= y1:
            blocks.update(counts)
            if counts["TRELLIS_COMB"]:
                tiles += 1
                columns.add(x)
    return {"tiles": tiles, "DP16KD": blocks["DP16KD"], "MULT18X18D": blocks["MULT18X18D"],
            "chain": len(columns)}


def common(first, second):
    return (max(first[0], second[0]), max(first[1], second[1]), min(first[2], second[2]), min(first[3], second[3]))


def union_supply(first, second, sites):
    a, b = supply(first, sites), supply(second, sites)
    shared = supply(common(first, second), sites)
    return {key: a[key] + b[key] - shared[key] for key in ("tiles", "DP16KD", "MULT18X18D")}


def shortfalls(label, need, have):
    faults = []
    if need["tiles"] > TILE_LIMIT * have["tiles"]:
        faults.append(f"{label}: {need['tiles']} logic tiles needed, {have['tiles']} in the region "
                      f"(limit {TILE_LIMIT:.0%})")
    for kind in ("DP16KD", "MULT18X18D"):
        if need[kind] > have[kind]:
            faults.append(f"{label}: {need[kind]} {kind} for {have[kind]} sites")
    if "chain" in have and need["chain"] > have["chain"]:
        faults.append(f"{label}: a carry chain of {need['chain']} tiles in {have['chain']} columns")
    return faults


def check(cells, sites, regions, assignment, cluster_of):
    """Table rows of demand against supply, and every fault found."""
    faults = [f"cluster {names[0]} ({len(names)} cells) is split between {first} and {second}"
              for first, second, names in split_clusters(cells, regions, assignment, cluster_of)]
    chains = chain_lengths(cells, cluster_of)
    members = defaultdict(list)
    for name, region in assignment.items():
        members[region].append(name)
    needs, rows = {}, []
    for region, box in regions.items():
        if not members[region]:
            faults.append(f"no cell is constrained to region {region}")
        needs[region] = demand(members[region], cells, chains, cluster_of)
        have = supply(box, sites)
        rows.append((region, box, needs[region], have))
        faults += shortfalls(region, needs[region], have)

    faults += edge_faults(cells, sites, regions, assignment, needs)

    # Overlapping regions share their common tiles
    names = list(regions)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlap(regions[first], regions[second]):
                need = {key: needs[first][key] + needs[second][key]
                        for key in ("tiles", "DP16KD", "MULT18X18D")}
                faults += shortfalls(f"{first} with {second}", need,
                                     union_supply(regions[first], regions[second], sites))
    return rows, faults


def edge_faults(cells, sites, regions, assignment, needs):
    """Block RAMs and multipliers that annealing can push past a region edge."""
    # The refining annealer swaps a cell with the occupant of its target site
    # without testing the occupant's region, so a block cell of one region can
    # be pushed out of it by a cell of an overlapping region or by a cell with
    # no region. Its next search is then clamped to the region's edge, one
    # column wide late in annealing, and never ends if neither the edge column
    # nor the one inside it has a site of its type. Block sites fill whole
    # rows, so no block cell is pushed across a top or bottom edge.
    free = Counter(record["type"] for name, record in cells.items() if name not in assignment)
    faults = []
    for region, (x0, y0, x1, y1) in regions.items():
        for kind in ("DP16KD", "MULT18X18D"):
            if not needs[region][kind]:
                continue
            pushers = free[kind] or any(
                needs[other][kind] and overlap(regions[other], regions[region])
                and supply(common(regions[other], regions[region]), sites)[kind]
                for other in regions if other != region)
            if not pushers:
                continue
            columns = {x for (x, y), counts in sites.items() if counts[kind] and y0 <= y <= y1}
            for edge, inner, outside in ((x0, x0 + 1, any(x < x0 for x in columns)),
                                         (x1, x1 - 1, any(x > x1 for x in columns))):
                if outside and not columns & {edge, inner}:
                    faults.append(f"{region}: no {kind} site in column {min(edge, inner)} or "
                                  f"{max(edge, inner)} at its edge")
    return faults


def table(letters, rows):
    lines = [f"floorplan {letters}: region       box                 COMB      FF  sets  tiles/avail  "
             f"DP16KD  MULT18X18D  chain/cols"]
    for region, box, need, have in rows:
        lines.append(f"floorplan {letters}: {region:12s} {str(box):18s} {need['COMB']:6d}  {need['FF']:6d}  "
                     f"{need['sets']:4d}  {need['tiles']:5d}/{have['tiles']:5d}  "
                     f"{need['DP16KD']:3d}/{have['DP16KD']:3d}  {need['MULT18X18D']:5d}/{have['MULT18X18D']:4d}  "
                     f"{need['chain']:5d}/{have['chain']:4d}")
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Pockets for small control sets
# ----------------------------------------------------------------------------
def lone_sets(cells, assignment, mode, nested=()):
    """Flip-flops of every small control set without a LUT-driven member, by
    region (None for the unconstrained ones). Mode 2 takes the lone flip-flops of
    every small set in a region, and of every set of up to POCKET_REGION_LIMIT
    whose flip-flops are mostly lone in a region that overlaps no larger one,
    and none of the unconstrained sets."""
    sets = defaultdict(list)
    for name, record in cells.items():
        if record["type"] == "TRELLIS_FF":
            sets[(assignment.get(name), record["control"])].append(name)
    if mode == "2":
        lone = {key: [name for name in names if not cells[name]["links"]]
                for key, names in sets.items() if key[0] is not None}
        chosen = {key: names for key, names in lone.items()
                  if len(sets[key]) <= POCKET_SET_LIMIT
                  or (key[0] not in nested and len(sets[key]) <= POCKET_REGION_LIMIT
                      and 2 * len(names) > len(sets[key]))}
        return {key: names for key, names in chosen.items() if names}
    small = {key: names for key, names in sets.items() if len(names) <= POCKET_SET_LIMIT}
    return {key: names for key, names in small.items()
            if not any(cells[name]["links"] for name in names)}


def set_tiles(names, cells):
    # Both flip-flops of a slice share a clock enable
    pairs = Counter(cells[name]["enable"] for name in names)
    return math.ceil(sum(math.ceil(count / 2) for count in pairs.values()) / 4)


def spread(box, count, logic, taken):
    """`count` logic tiles on an even grid over `box`, none of them in `taken`."""
    x0, y0, x1, y1 = box
    inside = [tile for tile in logic if x0 <= tile[0] <= x1 and y0 <= tile[1] <= y1 and tile not in taken]
    columns = max(1, round(math.sqrt(count * (x1 - x0 + 1) / (y1 - y0 + 1))))
    rows = math.ceil(count / columns)
    chosen = []
    for row in range(rows):
        for column in range(columns):
            if len(chosen) == count:
                break
            x = x0 + (column + 0.5) * (x1 - x0 + 1) / columns
            y = y0 + (row + 0.5) * (y1 - y0 + 1) / rows
            tile = min(inside, key=lambda t: (t[0] - x) ** 2 + (t[1] - y) ** 2)
            chosen.append(tile)
            inside.remove(tile)
    return chosen


def reserve(context, letters, cells, regions, assignment, cluster_of, mode):
    logic_bels = defaultdict(list)
    for bel in context.getBels():
        if context.getBelType(bel) in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"):
            location = context.getBelLocation(bel)
            logic_bels[(location.x, location.y)].append(bel)
    logic = sorted(logic_bels)
    die = (min(x for x, _ in logic), min(y for _, y in logic), max(x for x, _ in logic), max(y for _, y in logic))

    def inside(box):
        x0, y0, x1, y1 = box
        return {tile for tile in logic if x0 <= tile[0] <= x1 and y0 <= tile[1] <= y1}

    # A region that overlaps a larger one shares its box with that region's
    # logic, and its LUT RAM clusters need the few free tiles left there. Larger
    # pockets in or over the SRAM A rows took all of them (runs/legaliser-stall),
    # so such a region keeps the small-set rule, and a region's pockets keep out
    # of the smaller regions inside its box.
    smaller = {name: {other for other, other_box in regions.items() if other != name
                      and inside(other_box) & inside(box) and len(inside(other_box)) < len(inside(box))}
               for name, box in regions.items()}
    nested = {other for name in regions for other in smaller[name]}
    sets = lone_sets(cells, assignment, mode, nested)
    need = Counter()
    for (region, _), names in sets.items():
        need[region] += set_tiles(names, cells)

    # Tiles already taken and those of the smaller regions inside a region's box
    def avoided(region):
        avoid = set(taken)
        for other in smaller.get(region, ()):
            avoid |= inside(regions[other])
        return avoid

    # Pocket tiles, the die's own last
    pockets, taken = {}, set()
    for region in sorted(need, key=lambda name: name is None):
        box = regions[region] if region else die
        pockets[region] = spread(box, 2 * need[region] + POCKET_SPARE, logic, avoided(region))
        taken.update(pockets[region])
        print(f"floorplan {letters}: pocket {region or 'die'}: {need[region]} tiles for "
              f"{sum(1 for key in sets if key[0] == region)} control sets, {len(pockets[region])} reserved")

    # Held tiles, open to their own region's cells only
    held = {}
    if os.environ.get("FLOORPLAN_HOLD", "1") != "0":
        prefixes = tuple(prefix for prefix in os.environ.get("FLOORPLAN_HOLD_REGIONS", ",".join(HOLD_PREFIXES))
                         .split(",") if prefix)
        for region in sorted(name for name in regions if name.startswith(prefixes)):
            box = regions[region]
            held[region] = spread(box, math.ceil(HOLD_SHARE * len(inside(box))), logic, avoided(region))
            taken.update(held[region])
            print(f"floorplan {letters}: held {region}: {len(held[region])} tiles")

    # A region starts empty when its box holds no tile
    def bel_region(name, bels):
        context.createRectangularRegion(name, 1, 1, 0, 0)
        for bel in bels:
            context.addBelToRegion(name, bel)

    for region, tiles in pockets.items():
        bel_region(f"pocket_{region or 'die'}", (bel for tile in tiles for bel in logic_bels[tile]))

    # Every other logic cell keeps out of all pockets and out of the tiles held
    # for another region; a lone LUT may still use a pocket tile's LUTs, which
    # no pocket flip-flop needs
    pocket_tiles = {tile for tiles in pockets.values() for tile in tiles}
    held_tiles = {tile for tiles in held.values() for tile in tiles}
    outside = {}
    for region, box in list(regions.items()) + [(None, die)]:
        x0, y0, x1, y1 = box
        foreign = held_tiles - set(held.get(region, ()))
        tiles = [tile for tile in logic if x0 <= tile[0] <= x1 and y0 <= tile[1] <= y1 and tile not in foreign]
        name = region or "die"
        bel_region(f"{name}_open", (bel for tile in tiles if tile not in pocket_tiles for bel in logic_bels[tile]))
        bel_region(f"{name}_lut", (bel for tile in tiles for bel in logic_bels[tile]
                                   if tile not in pocket_tiles or context.getBelType(bel) == "TRELLIS_COMB"))
        outside[region] = name

    in_pocket = {name: region for (region, _), names in sets.items() for name in names}
    cluster_size = Counter(cluster_of.values())
    for name, record in cells.items():
        if record["type"] not in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"):
            continue
        if name in in_pocket:
            context.constrainCellToRegion(name, f"pocket_{in_pocket[name] or 'die'}")
            continue
        region = outside[assignment.get(name)]
        lone_lut = (record["type"] == "TRELLIS_COMB" and record["mode"] == "LOGIC"
                    and cluster_size[cluster_of[name]] == 1)
        context.constrainCellToRegion(name, f"{region}_lut" if lone_lut else f"{region}_open")


# ----------------------------------------------------------------------------
# Entry point
# ----------------------------------------------------------------------------
def apply(context, letters):
    regions, rules, by_cluster = plan(letters)
    cells = read_cells(context)
    cluster_of = clusters(cells)
    assignment = assign(cells, rules, by_cluster, cluster_of)
    if by_cluster:
        added = affinity(context, cells, assignment, cluster_of)
        for region in AFFINITY_REGIONS:
            print(f"floorplan {letters}: affinity {region}: "
                  f"{sum(1 for r in added.values() if r == region)} cells of {AFFINITY_PREFIX}")
        assignment.update(added)
    rows, faults = check(cells, read_sites(context), regions, assignment, cluster_of)
    print(table(letters, rows))
    if faults:
        raise SystemExit(f"floorplan {letters} refused:\n  " + "\n  ".join(faults[:20])
                         + (f"\n  and {len(faults) - 20} more" if len(faults) > 20 else ""))

    for name, (x0, y0, x1, y1) in regions.items():
        context.createRectangularRegion(name, x0, y0, x1, y1)
    for name, region in assignment.items():
        context.constrainCellToRegion(name, region)
    pockets = os.environ.get("FLOORPLAN_POCKETS", "1")
    if pockets not in ("0", "1", "2"):
        raise SystemExit(f"floorplan {letters}: FLOORPLAN_POCKETS={pockets} is none of 0, 1 and 2")
    if pockets != "0":
        reserve(context, letters, cells, regions, assignment, cluster_of, pockets)


if "ctx" in globals():
    apply(ctx, os.environ.get("FLOORPLAN_SET", "G"))  # noqa: F821 (nextpnr provides ctx)
