# ============================================================================
# floorplan_test.py : unit tests of the floorplan's region check
# ============================================================================
import importlib.util
import math
import os
import sys
import unittest
from unittest import mock
from collections import Counter, defaultdict
from types import SimpleNamespace

HERE = os.path.dirname(os.path.abspath(__file__))
SPEC = importlib.util.spec_from_file_location("floorplan", os.path.join(HERE, "..", "floorplan.py"))
floorplan = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(floorplan)


# ----------------------------------------------------------------------------
# Test device and design
# ----------------------------------------------------------------------------
def grid(width, height, block_rams=(), multipliers=()):
    sites = defaultdict(Counter)
    for x in range(width):
        for y in range(height):
            sites[(x, y)]["TRELLIS_COMB"] = 8
    for location in block_rams:
        sites[location] = Counter({"DP16KD": 1})
    for location in multipliers:
        sites[location] = Counter({"MULT18X18D": 1})
    return sites


def lut(links=()):
    return {"type": "TRELLIS_COMB", "mode": "LOGIC", "links": list(links)}


def ff(driver=None, clock="clk", enable=None):
    return {"type": "TRELLIS_FF", "links": [driver] if driver else [],
            "control": (clock, None, "CLK", "LSR", None), "enable": (enable, None, None)}


def run_check(cells, sites, regions, rules, by_cluster=False):
    cluster_of = floorplan.clusters(cells)
    assignment = floorplan.assign(cells, rules, by_cluster, cluster_of)
    return assignment, floorplan.check(cells, sites, regions, assignment, cluster_of)[1]


LEFT_RIGHT = {"left": (0, 0, 4, 9), "right": (5, 0, 9, 9)}
RULES = [("left", "left.", None), ("right", "right.", None)]


# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
class ClusterTest(unittest.TestCase):
    def test_cluster_split_between_disjoint_regions_is_refused(self):
        cells = {"left.lut": lut(), "right.ff": ff("left.lut")}
        _, faults = run_check(cells, grid(10, 10), LEFT_RIGHT, RULES)
        self.assertTrue(any("split between left and right" in fault for fault in faults), faults)

    def test_cluster_across_overlapping_regions_is_accepted(self):
        regions = {"left": (0, 0, 5, 9), "right": (5, 0, 9, 9)}
        cells = {"left.lut": lut(), "right.ff": ff("left.lut")}
        _, faults = run_check(cells, grid(10, 10), regions, RULES)
        self.assertEqual(faults, [])

    def test_cluster_mode_sends_a_cluster_to_its_majority_region(self):
        cells = {"left.lut": lut(), "left.ff": ff("left.lut"), "right.ff": ff("left.lut", enable="other"),
                 "right.lone": lut()}
        assignment, faults = run_check(cells, grid(10, 10), LEFT_RIGHT, RULES, by_cluster=True)
        self.assertEqual(faults, [])
        self.assertEqual(assignment["right.ff"], "left")
        self.assertEqual(assignment["right.lone"], "right")

    def test_split_primitives_form_one_cluster(self):
        cells = {"$nextpnr_CCU2C_1$CCU2_COMB0": dict(lut(), mode="CCU2"),
                 "$nextpnr_CCU2C_1$CCU2_COMB1": dict(lut(), mode="CCU2"),
                 "left.sum": ff("$nextpnr_CCU2C_1$CCU2_COMB0"), "right.sum": ff("$nextpnr_CCU2C_1$CCU2_COMB1")}
        _, faults = run_check(cells, grid(10, 10), LEFT_RIGHT, RULES)
        self.assertTrue(any("split" in fault for fault in faults), faults)


# ----------------------------------------------------------------------------
# Demand against supply
# ----------------------------------------------------------------------------
class SupplyTest(unittest.TestCase):
    def test_block_ram_shortfall_is_refused(self):
        cells = {f"left.ram{k}": {"type": "DP16KD", "links": []} for k in range(3)}
        cells["right.lut"] = lut()
        _, faults = run_check(cells, grid(10, 10, block_rams=[(1, 1), (2, 2)]), LEFT_RIGHT, RULES)
        self.assertIn("left: 3 DP16KD for 2 sites", faults)

    def test_control_sets_take_whole_tiles(self):
        regions = {"left": (0, 0, 2, 2), "right": (5, 0, 9, 9)}
        distinct = {f"left.ff{k}": ff(clock=f"clk{k}") for k in range(9)}
        distinct["right.lut"] = lut()
        _, faults = run_check(distinct, grid(10, 10), regions, RULES)
        self.assertTrue(any(fault.startswith("left: 9 logic tiles needed, 9") for fault in faults), faults)

        shared = {f"left.ff{k}": ff() for k in range(9)}
        shared["right.lut"] = lut()
        _, faults = run_check(shared, grid(10, 10), regions, RULES)
        self.assertEqual(faults, [])

    def test_carry_chain_wider_than_region_is_refused(self):
        regions = {"left": (0, 0, 1, 9), "right": (5, 0, 9, 9)}
        cells = {f"left.count$CCU2_COMB{k}": dict(lut(), mode="CCU2") for k in range(20)}
        cells["right.lut"] = lut()
        _, faults = run_check(cells, grid(10, 10), regions, RULES)
        self.assertTrue(any("carry chain of 3 tiles in 2 columns" in fault for fault in faults), faults)

    def test_block_region_edge_between_block_columns_is_refused(self):
        # Multiplier sites in columns 2, 3 and 7 of row 5; region "right" may
        # push a multiplier of "left" out past column 4
        sites = grid(10, 10, multipliers=[(2, 5), (3, 5), (7, 5)])
        cells = {"left.mult": {"type": "MULT18X18D", "links": []},
                 "right.mult": {"type": "MULT18X18D", "links": []}}
        for left_edge, refused in ((4, True), (3, False)):
            regions = {"left": (left_edge, 0, 9, 9), "right": (0, 0, 9, 9)}
            _, faults = run_check(cells, sites, regions, RULES)
            self.assertEqual(any("left: no MULT18X18D site" in fault for fault in faults), refused, faults)

    def test_empty_region_is_refused(self):
        _, faults = run_check({"left.lut": lut()}, grid(10, 10), LEFT_RIGHT, RULES)
        self.assertIn("no cell is constrained to region right", faults)


# ----------------------------------------------------------------------------
# Sets of the whole design
# ----------------------------------------------------------------------------
class SetTest(unittest.TestCase):
    SHARED = {"decimators.lanes[0].lane.frame": lut(),
              "decimators.lanes[1].lane.frame_q": ff("decimators.lanes[0].lane.frame"),
              "detector.sram_a.port.count": lut(),
              "detector.sram_b.port.count_q": ff("detector.sram_a.port.count")}

    def split_regions(self, letters):
        regions, rules, by_cluster = floorplan.plan(letters)
        cluster_of = floorplan.clusters(self.SHARED)
        assignment = floorplan.assign(self.SHARED, rules, by_cluster, cluster_of)
        return sorted((first, second) for first, second, _ in
                      floorplan.split_clusters(self.SHARED, regions, assignment, cluster_of))

    def test_sets_c_and_d_split_shared_logic(self):
        self.assertEqual(self.split_regions("C"), [("lane0", "lane1")])
        self.assertEqual(self.split_regions("AD"), [("sram_a", "sram_b")])

    def test_sets_b_e_and_f_keep_shared_logic_whole(self):
        for letters in ("B", "E", "F", "G", "H"):
            self.assertEqual(self.split_regions(letters), [], letters)

    def test_unknown_set_is_refused(self):
        for letters in ("", "J", "BC", "AE", "EF", "GH", "GI"):
            with self.assertRaises(SystemExit):
                floorplan.plan(letters)


# ----------------------------------------------------------------------------
# Entry point with a nextpnr-like context
# ----------------------------------------------------------------------------
class FakeContext:
    def __init__(self, cells, sites):
        self.cells = list(cells.items())
        self.bels = [(x, y, kind) for (x, y), counts in sites.items() for kind, count in counts.items()
                     for _ in range(count)]
        self.regions, self.constrained, self.region_bels = {}, {}, {}

    def getBels(self):
        return self.bels

    def getBelType(self, bel):
        return bel[2]

    def getBelLocation(self, bel):
        return SimpleNamespace(x=bel[0], y=bel[1])

    def createRectangularRegion(self, name, x0, y0, x1, y1):
        self.regions[name] = (x0, y0, x1, y1)
        self.region_bels[name] = []

    def addBelToRegion(self, name, bel):
        self.region_bels[name].append(bel)

    def constrainCellToRegion(self, cell, region):
        self.constrained[cell] = region


def fake_cell(cell_type, inputs=None, params=None):
    ports = {}
    for port, (driver, driver_port) in (inputs or {}).items():
        net = SimpleNamespace(name=f"{port}_net", driver=SimpleNamespace(cell=driver, port=driver_port))
        ports[port] = SimpleNamespace(net=net)
    return SimpleNamespace(type=cell_type, ports=ports, params=params or {})


class ApplyTest(unittest.TestCase):
    def design(self, flop_name):
        lut_cell = fake_cell("TRELLIS_COMB", params={"MODE": "LOGIC"})
        lut_cell.name = "decimators.lanes[0].lane.frame"
        flop = fake_cell("TRELLIS_FF", inputs={"DI": (lut_cell, "F")})
        cells = {lut_cell.name: lut_cell, flop_name: flop}
        for k in range(4):
            cells[f"g_channelizer[{k}].tap"] = fake_cell("TRELLIS_COMB")
        for k in range(2):
            cells[f"lanes.g_lane[{k}].product"] = fake_cell("MULT18X18D")
        cells["detector.accumulator.product"] = fake_cell("MULT18X18D")
        return cells

    # Multiplier sites of row 58, one per column
    DEVICE = grid(127, 96, multipliers=[(x, 58) for x in range(4, 124, 2)])

    def test_refused_plan_constrains_nothing(self):
        context = FakeContext(self.design("decimators.lanes[1].lane.frame_q"), self.DEVICE)
        with self.assertRaises(SystemExit) as refusal:
            floorplan.apply(context, "C")
        self.assertIn("split between lane0 and lane1", str(refusal.exception))
        self.assertEqual((context.regions, context.constrained), ({}, {}))

    def test_accepted_plan_constrains_every_matched_cell(self):
        for pockets, suffix in (("0", ""), ("2", "_open")):
            context = FakeContext(self.design("decimators.lanes[0].lane.frame_q"), self.DEVICE)
            with mock.patch.dict(os.environ, {"FLOORPLAN_POCKETS": pockets}):
                floorplan.apply(context, "C")
            self.assertEqual(context.constrained["decimators.lanes[0].lane.frame_q"], "lane0" + suffix)
            self.assertEqual(context.constrained["lanes.g_lane[1].product"], "lane1")
            self.assertIn("lane1", context.regions)


# ----------------------------------------------------------------------------
# Pockets for lone flip-flops
# ----------------------------------------------------------------------------
def lone_set(prefix, count, clock):
    return {f"{prefix}{index}": ff(clock=clock) for index in range(count)}


class PocketTest(unittest.TestCase):
    OUTER = {"outer": (0, 0, 19, 9), "inner": (0, 0, 19, 2)}

    def test_large_set_is_pocketed_outside_a_nested_region_only(self):
        cells = {**lone_set("outer.", 200, "outer_clk"), **lone_set("inner.", 200, "inner_clk"),
                 **lone_set("inner.small.", 20, "small_clk")}
        assignment = {name: name.split(".")[0] for name in cells}
        sets = floorplan.lone_sets(cells, assignment, "2", nested={"inner"})
        sizes = {key[0] + ":" + key[1][0]: len(names) for key, names in sets.items()}
        self.assertEqual(sizes, {"outer:outer_clk": 200, "inner:small_clk": 20})

    def test_mostly_clustered_set_is_not_pocketed(self):
        cells = lone_set("outer.", 100, "outer_clk")
        for index in range(101):
            cells[f"outer.lut{index}"] = lut()
            cells[f"outer.held{index}"] = ff(driver=f"outer.lut{index}", clock="outer_clk")
        sets = floorplan.lone_sets(cells, {name: "outer" for name in cells}, "2")
        self.assertEqual(sets, {})

    def test_set_above_the_region_limit_is_not_pocketed(self):
        cells = lone_set("outer.", floorplan.POCKET_REGION_LIMIT + 1, "outer_clk")
        sets = floorplan.lone_sets(cells, {name: "outer" for name in cells}, "2")
        self.assertEqual(sets, {})

    def test_pockets_keep_out_of_a_smaller_region(self):
        sites = {(x, y): Counter({"TRELLIS_COMB": 8, "TRELLIS_FF": 8, "TRELLIS_RAMW": 1})
                 for x in range(20) for y in range(10)}
        context = FakeContext({}, sites)
        cells = {**lone_set("outer.", 160, "outer_clk"), **lone_set("inner.", 8, "inner_clk")}
        assignment = {name: name.split(".")[0] for name in cells}
        floorplan.reserve(context, "T", cells, self.OUTER, assignment, floorplan.clusters(cells), "2")
        outer_rows = {bel[1] for bel in context.region_bels["pocket_outer"]}
        inner_rows = {bel[1] for bel in context.region_bels["pocket_inner"]}
        self.assertTrue(outer_rows and min(outer_rows) > 2, outer_rows)
        self.assertTrue(inner_rows and max(inner_rows) <= 2, inner_rows)
        self.assertEqual(context.constrained["outer.0"], "pocket_outer")

    def test_held_tiles_are_open_to_their_region_only(self):
        sites = {(x, y): Counter({"TRELLIS_COMB": 8, "TRELLIS_FF": 8, "TRELLIS_RAMW": 1})
                 for x in range(20) for y in range(10)}
        regions = {"chan0": (0, 0, 9, 9), "sram_a": (10, 0, 19, 2), "lower": (10, 3, 19, 9)}
        cells = {**lone_set("chan0.", 30, "chan_clk"), **lone_set("free.", 30, "free_clk")}
        assignment = {name: "chan0" for name in cells if name.startswith("chan0.")}

        def tiles(context, region):
            return {(bel[0], bel[1]) for bel in context.region_bels[region]}

        context = FakeContext({}, sites)
        with mock.patch.dict(os.environ, {"FLOORPLAN_HOLD": "1"}):
            floorplan.reserve(context, "T", cells, regions, assignment, floorplan.clusters(cells), "1")
        held_chan = tiles(context, "chan0_open") - tiles(context, "die_open")
        held_sram = tiles(context, "sram_a_open") - tiles(context, "die_open")
        self.assertEqual(len(held_chan), math.ceil(floorplan.HOLD_SHARE * 100))
        self.assertEqual(len(held_sram), math.ceil(floorplan.HOLD_SHARE * 30))
        self.assertFalse(held_chan & (tiles(context, "die_lut") | tiles(context, "sram_a_open")))
        self.assertFalse(held_sram & (tiles(context, "die_lut") | tiles(context, "chan0_open")))
        self.assertFalse((held_chan | held_sram) & tiles(context, "lower_open"))
        self.assertEqual(context.constrained["chan0.0"], "chan0_open")
        self.assertEqual(context.constrained["free.0"], "die_open")

        context = FakeContext({}, sites)
        with mock.patch.dict(os.environ, {"FLOORPLAN_HOLD": "0"}):
            floorplan.reserve(context, "T", cells, regions, assignment, floorplan.clusters(cells), "1")
        self.assertFalse(tiles(context, "chan0_open") - tiles(context, "die_open"))


if __name__ == "__main__":
    sys.exit(unittest.main())
