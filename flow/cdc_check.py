#!/usr/bin/env python3
# ============================================================================
# cdc_check.py : clock crossings of the synthesized netlist
# ============================================================================

import argparse
import json
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Clock nets and domains
# ----------------------------------------------------------------------------
DOMAINS = [
    (r"^chan_clk$", "chan", 10.0),
    (r"^dsp_clk$", "dsp", 13.333),
    (r"^mem_clk$", "mem", 7.5),
    (r"^mem_capture_clk$", "mem capture", 7.5),
    (r"^tx_clk$", "tx", 8.0),
    (r"^tx_clk90$", "tx90", 8.0),
    (r"^ctrl_clk$", "ctrl", 20.0),
    (r"^rx_clk$", "rx", 8.0),
    (r"^cap_clk\[(\d)\]$", "cap{0}", 10.0),
]

# ----------------------------------------------------------------------------
# Synchronizer kinds and the bound that crossing_bounds.py applies to each
# ----------------------------------------------------------------------------
RESET = "reset synchronizer"
LEVEL = "two-flop synchronizer"
GRAY = "Gray pointer"
FIFO_WORD = "FIFO memory, read after the Gray pointer"
FIELDS = "register bridge, fields held under handshake"
ANSWER = "register bridge, answer held under handshake"
HELD = "bus held by its source, qualified by a synchronized flag"

# A bus may cross without a synchronizer of its own only where the RTL holds it
# still until a synchronized flag has reached the receiver. Such buses are named
# here by the source files of the receiving and the sending register, because the
# holding rule is a property of the design that the netlist does not show.
HELD_BUSES = {
    ("reg_bridge.sv", "reg_bridge.sv"): None,
    ("lane_control.sv", "lane_selector.sv"): "selection mask and second, held by chan for the whole second",
    ("lane_control.sv", "predict_scheduler.sv"): "armed second, held by ctrl while the armed flag is set",
    ("capture_core.sv", "capture_train.sv"): "training report, held by the capture clock while busy is low",
}

COMBINATIONAL = {
    "LUT4": ["A", "B", "C", "D"],
    "LUT2": ["A", "B"],
    "PFUMX": ["ALUT", "BLUT", "C0"],
    "L6MUX21": ["D0", "D1", "SD"],
    "CCU2C": ["A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"],
    "INV": ["A"],
    "DCCA": ["CLKI"],
    "DELAYF": ["A"],
}
CLOCK_CELLS = {"CLKDIVF", "EHXPLLL", "ECLKSYNCB", "DLLDELD"}
CONSTANT = {"0", "1", "x", "z"}


def source_file(cell):
    source = cell.get("attributes", {}).get("src", "")
    return source.split("|")[0].split(":")[0].rsplit("/", 1)[-1]


def parameter_value(cell, name):
    value = str(cell["parameters"].get(name, "0")).strip()
    return int(value, 2) if set(value) <= {"0", "1"} else int(value)


def block_ram_ports(cell):
    """Clock and write use of each DP16KD port, and the port of every data pin.
    In the 36-bit mode port A writes through DIA and DIB and port B reads
    through DOA and DOB."""
    connections = cell["connections"]
    wide = {side: parameter_value(cell, f"DATA_WIDTH_{side}") == 36 for side in "AB"}
    ports = {}
    for side in "AB":
        clock = connections[f"CLK{side}"][0]
        active = isinstance(clock, int) and connections[f"CE{side}"][0] != "0"
        ports[side] = {"clock": clock if active else None,
                       "writes": active and connections[f"WE{side}"][0] != "0"}
    if wide["A"]:
        ports["B"]["writes"] = False
    data_side = {}
    for pin in connections:
        match = re.match(r"^(DO|DI)([AB])\d+$", pin)
        if match:
            kind, side = match.groups()
            if kind == "DO":
                data_side[pin] = "B" if wide["B"] else side
            else:
                data_side[pin] = "A" if wide["A"] else side
    return ports, data_side


def main():
    parser = argparse.ArgumentParser(description="Clock crossings of the synthesized netlist")
    parser.add_argument("netlist", help="flattened Yosys JSON netlist")
    parser.add_argument("--table", help="reStructuredText table of the crossings")
    parser.add_argument("--crossings", help="JSON list of every crossing, for crossing_bounds.py")
    parser.add_argument("--top", default="olr_top")
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    design = json.load(open(args.netlist))
    module = design["modules"].get(args.top)
    if module is None:
        sys.exit(f"cdc_check: no {args.top} in the netlist")
    cells = module["cells"]

    names_of = defaultdict(list)
    for name, info in module["netnames"].items():
        wide = len(info["bits"]) > 1
        for index, bit in enumerate(info["bits"]):
            if isinstance(bit, int):
                names_of[bit].append(f"{name}[{index + info.get('offset', 0)}]" if wide else name)

    driver = {}
    for cell_name, cell in cells.items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"].get(port, []):
                    if isinstance(bit, int):
                        driver[bit] = (cell_name, port)

    domain_cache = {}

    def domain_of_bit(bit):
        if bit not in domain_cache:
            found = None
            for name in names_of.get(bit, []):
                for pattern, domain, _ in DOMAINS:
                    match = re.match(pattern, name)
                    if match:
                        found = domain.format(*match.groups())
            domain_cache[bit] = found or "unnamed clock " + min(names_of.get(bit, ["?"]), key=len)
        return domain_cache[bit]

    # ------------------------------------------------------------------------
    # Sources in the cone of a bit: (domain, source cell, how it is reached)
    # ------------------------------------------------------------------------
    read_only = set()
    cone_cache = {}

    def sources(bit):
        if not isinstance(bit, int):
            return frozenset()
        if bit in cone_cache:
            return cone_cache[bit]
        cone_cache[bit] = frozenset()
        found = set()
        if bit not in driver:
            found.add(("pad", None, None))
        else:
            cell_name, port = driver[bit]
            cell = cells[cell_name]
            kind = cell["type"]
            connections = cell["connections"]
            if kind in COMBINATIONAL:
                for pin in COMBINATIONAL[kind]:
                    for b in connections.get(pin, []):
                        found |= sources(b)
            elif kind == "TRELLIS_FF":
                found.add((domain_of_bit(connections["CLK"][0]), cell_name, None))
            elif kind == "TRELLIS_DPR16X4":
                # Asynchronous read: the address cone, plus the words stored by the
                # write clock, unless the table is never written
                for b in connections.get("RAD", []):
                    found |= sources(b)
                write_clock = connections["WCK"][0]
                if isinstance(write_clock, int) and connections["WRE"][0] != "0":
                    found.add((domain_of_bit(write_clock), cell_name, "memory"))
                else:
                    read_only.add(cell_name)
            elif kind == "DP16KD":
                ports, data_side = block_ram_ports(cell)
                side = data_side.get(port)
                if side is None or ports[side]["clock"] is None:
                    found.add((f"DP16KD {port} with no read clock", cell_name, None))
                else:
                    found.add((domain_of_bit(ports[side]["clock"]), cell_name, None))
                    writers = [p for p in ports.values() if p["writes"]]
                    if not writers:
                        read_only.add(cell_name)
                    for writer in writers:
                        found.add((domain_of_bit(writer["clock"]), cell_name, "memory"))
            elif kind == "MULT18X18D":
                found.add((domain_of_bit(connections["CLK0"][0]), cell_name, None))
            elif kind in ("IDDRX2F", "IDDRX1F"):
                found.add((domain_of_bit(connections["SCLK"][0]), cell_name, None))
            elif kind == "TRELLIS_IO":
                found.add(("pad", None, None))
            elif kind == "EHXPLLL" and port == "LOCK":
                found.add(("PLL lock", cell_name, None))
            elif kind in CLOCK_CELLS:
                found.add(("clock used as data", cell_name, None))
            else:
                found.add((f"{kind} output", cell_name, None))
        cone_cache[bit] = frozenset(found)
        return cone_cache[bit]

    # ------------------------------------------------------------------------
    # Endpoints: every clocked input pin, with its clock
    # ------------------------------------------------------------------------
    def endpoint_pins(cell):
        kind = cell["type"]
        connections = cell["connections"]
        if kind == "TRELLIS_FF":
            clock = connections["CLK"][0]
            return [(pin, clock) for pin in ("DI", "M", "CE", "LSR")]
        if kind == "TRELLIS_DPR16X4":
            clock = connections["WCK"][0]
            return [(pin, clock) for pin in ("WRE", "WAD", "DI")]
        if kind == "DP16KD":
            ports, data_side = block_ram_ports(cell)
            pins = []
            for pin in connections:
                match = re.match(r"^(AD|CE|OCE|WE|CS|RST|DI)([AB])\d*$", pin)
                if not match:
                    continue
                side = data_side.get(pin, match.group(2))
                if ports[side]["clock"] is not None:
                    pins.append((pin, ports[side]["clock"]))
            return pins
        if kind == "MULT18X18D":
            clock = connections["CLK0"][0]
            return [(pin, clock) for pin in connections if re.match(r"^[AB]\d+$|^CE0$|^RST0$", pin)]
        if kind == "ODDRX1F":
            return [(pin, connections["SCLK"][0]) for pin in ("D0", "D1")]
        return []

    def label(cell_name, cell):
        for port in ("Q", "DO", "Z"):
            bits = [b for b in cell["connections"].get(port, []) if isinstance(b, int)]
            names = [n for b in bits for n in names_of.get(b, [])]
            if names:
                return min(names, key=len)
        return cell_name

    fifo_prefixes = defaultdict(set)
    for cell_name, cell in cells.items():
        match = re.match(r"^(.*)\.(read|write)_gray_sync1", label(cell_name, cell))
        if cell["type"] == "TRELLIS_FF" and match and source_file(cell) == "cdc_fifo.sv":
            fifo_prefixes[match.group(1)].add(domain_of_bit(cell["connections"]["CLK"][0]))

    def fifo_of_memory(memory_name):
        """The dual-clock FIFO whose storage a memory cell is, or None. The storage
        may sit inside generate blocks of the FIFO, so the longest FIFO instance
        that holds the cell is taken."""
        holders = [p for p in fifo_prefixes if memory_name.startswith(p + ".")]
        return max(holders, key=len) if holders else None

    def classify(cell_name, cell, pin, here, source, source_cell, via):
        """Kind of synchronizer receiving a crossing, or None."""
        where = source_file(cell)
        name = label(cell_name, cell)
        # Synthesis may map data logic into a synchronous set or reset, so a FIFO
        # word can reach a register's LSR input as it can its D input
        synchronous = cell["parameters"].get("SRMODE", "LSR_OVER_CE") != "ASYNC"
        if pin == "LSR" and not (via == "memory" and synchronous):
            return RESET if where == "reset_sync.sv" else None
        if via == "memory":
            fifo = fifo_of_memory(source_cell)
            return FIFO_WORD if fifo and here in fifo_prefixes[fifo] else None
        if where == "sync_bit.sv":
            return LEVEL
        if where == "cdc_fifo.sv" and re.search(r"_gray_sync1", name):
            return GRAY
        if where == "clock_monitor.sv" and re.search(r"gray_sync1", name):
            return GRAY
        held = source_cell and (where, source_file(cells[source_cell])) in HELD_BUSES
        if held and where == "reg_bridge.sv":
            return ANSWER if here == "ctrl" else FIELDS
        if held:
            return HELD
        return None

    crossings = {}
    unresolved = []
    endpoints = 0
    for cell_name, cell in cells.items():
        pins = endpoint_pins(cell)
        if not pins:
            continue
        endpoints += 1
        for pin_name, clock in pins:
            if not isinstance(clock, int):
                continue
            here = domain_of_bit(clock)
            for bit in cell["connections"].get(pin_name, []):
                for source, source_cell, via in sources(bit):
                    if source in (here, "pad"):
                        continue
                    pin = re.sub(r"\d+$", "", pin_name)
                    kind = classify(cell_name, cell, pin, here, source, source_cell, via)
                    launching = {c for d, c, _ in sources(bit) if c and d != "pad"}
                    if kind == LEVEL and len(launching) > 1:
                        # A level built by logic from several registers can glitch, and
                        # the synchronizer would pass the glitch on as a level.
                        kind = None
                    if kind is None:
                        where = cell.get("attributes", {}).get("src", "").split("|")[0].rsplit("/", 1)[-1]
                        unresolved.append(f"{source} -> {here}: {label(cell_name, cell)} ({pin_name}, {where}) "
                                          f"from {source_cell}")
                        kind = "unresolved"
                    instance = re.sub(r"(_TRELLIS_FF.*|\.chain.*|[._]gray_sync1.*|\[\d+\])$", "", label(cell_name, cell))
                    if kind == FIELDS:
                        instance = re.sub(r"\.held(_.*)?$", "", source_cell)
                    elif kind == ANSWER:
                        instance = f"register bridge from {source}"
                    elif kind == HELD:
                        instance = re.sub(r"_TRELLIS_FF.*$", "", source_cell)
                    elif kind == "unresolved":
                        instance = source_cell
                    elif kind == FIFO_WORD:
                        instance = fifo_of_memory(source_cell)
                    key = (source, here, kind, instance)
                    entry = crossings.setdefault(key, {"from": source, "to": here, "kind": kind,
                                                       "instance": instance, "bits": []})
                    entry["bits"].append({"source": source_cell, "destination": cell_name, "pin": pin_name})

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------
    print(f"cdc_check: {endpoints} register, memory and multiplier endpoints read")
    print(f"cdc_check: {len(read_only)} read-only tables, initialised at configuration, "
          "carry no crossing")
    groups = defaultdict(list)
    for (source, target, kind, instance), entry in sorted(crossings.items()):
        if kind == "unresolved":
            continue
        groups[(source, target, kind)].append(entry)
    rows = []
    for (source, target, kind), entries in sorted(groups.items()):
        bits = sum(len({b["destination"] for b in e["bits"]}) for e in entries)
        example = min(e["instance"] for e in entries)
        rows.append((source, target, kind, str(len(entries)), str(bits), example))
        print(f"  {source:>6s} -> {target:<6s} {kind:46s} {len(entries):4d} {bits:5d}  {example}")
    print(f"cdc_check: {len(crossings)} crossings in {len(rows)} groups, {len(unresolved)} unresolved")
    for line in unresolved:
        print("cdc_check: unresolved crossing:", line, file=sys.stderr)

    if args.table:
        header = ("From", "To", "Synchronizer", "Instances", "Registers", "Example")
        widths = [max(len(r[k]) for r in rows + [header]) for k in range(len(header))]
        rule = "  ".join("=" * w for w in widths)
        lines = [".. Generated by flow/cdc_check.py from the synthesized netlist; do not edit.", "",
                 "The clock crossings found in the synthesized netlist are listed below.", "",
                 rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
        lines += ["  ".join(c.ljust(w) for c, w in zip(r, widths)).rstrip() for r in rows]
        lines += [rule, ""]
        open(args.table, "w").write("\n".join(lines))
    if args.crossings:
        json.dump(sorted(crossings.values(), key=lambda e: (e["from"], e["to"], e["kind"], e["instance"])),
                  open(args.crossings, "w"), indent=1)

    if not crossings:
        print("cdc_check: no crossing found, which this design cannot have", file=sys.stderr)
        sys.exit(1)
    sys.exit(1 if unresolved else 0)


if __name__ == "__main__":
    main()
