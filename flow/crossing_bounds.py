#!/usr/bin/env python3
# ============================================================================
# crossing_bounds.py : routed delay of every clock crossing against its bound
# ============================================================================

import argparse
import json
import os
import subprocess
import sys
from collections import defaultdict

if globals().get("__file__"):
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))


TIMING_DATABASE = "/usr/local/share/trellis/database/ECP5/timing/speed_7/cells.json"


def read_json(path):
    """JSON with '#' comment lines, so that test inputs can carry their banner."""
    return json.loads("".join(line for line in open(path) if not line.lstrip().startswith("#")))


def cell_arcs():
    """Earliest and latest delay in ns of the slice arcs, from the timing database
    that nextpnr is built from (it times with the latest)."""
    cells = json.load(open(TIMING_DATABASE))
    arcs = {}
    for entry in cells["SLOGICB"] + cells["SCCU2C"]:
        if entry.get("type") == "IOPath":
            key = (entry["from_pin"].rstrip("01"), entry["to_pin"].rstrip("01"))
            low, high = min(entry["rising"]) / 1000, max(entry["rising"]) / 1000
            old = arcs.get(key, (low, high))
            arcs[key] = (min(old[0], low), max(old[1], high))
    return arcs


def route_delay(net, user):
    """Earliest and latest routed delay of one arc, summed pip by pip from the sink."""
    late = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))  # noqa: F821
    # A primary net keeps no wires once loaded, and nextpnr times it as no delay
    if len(net.wires) == 0 and net.driver.cell is not None and net.driver.cell.type == "DCCA":
        return late, late
    early = 0.0
    wire = ctx.getBelPinWire(user.cell.bel, user.port)  # noqa: F821
    for _ in range(400):
        if wire not in net.wires:
            return None
        pip = net.wires[wire].pip
        if pip is None or str(pip) in ("", "None"):
            return early, late
        early += ctx.getDelayNS(ctx.getPipDelay(pip).minDelay())  # noqa: F821
        wire = ctx.getPipSrcWire(pip)  # noqa: F821
    return None


def walk_paths():
    """Run inside nextpnr-ecp5 --run: the data delay of every crossing bit, the clock
    arrival at both of its registers and the delay of every clock source to its buffer."""
    arcs = cell_arcs()
    crossings = read_json(os.environ["CROSSING_BITS"])
    inputs_of = {"F": ["A", "B", "C", "D", "FCI"], "OFX": ["A", "B", "C", "D", "M", "FXA", "FXB"],
                 "FCO": ["A", "B", "C", "D", "FCI"]}

    def port_net(cell, port):
        try:
            return cell.ports[port].net
        except Exception:
            return None

    def user_of(net, cell, port):
        for user in net.users:
            if user.cell.name == cell.name and user.port == port:
                return user
        return None

    def arrival(cell, port, source, depth):
        net = port_net(cell, port)
        if net is None and port == "DI":
            port, net = "M", port_net(cell, "M")
        if net is None or net.driver.cell is None or depth > 8:
            return None
        user = user_of(net, cell, port)
        route = route_delay(net, user) if user is not None else None
        if route is None:
            return None
        driver, driver_port = net.driver.cell, net.driver.port
        if driver.name == source and driver.type == "TRELLIS_FF":
            clock_to_out = arcs[("CLK", "Q")]
            return route[0] + clock_to_out[0], route[1] + clock_to_out[1]
        if driver.type == "DCCA":
            upstream = arrival(driver, "CLKI", source, depth + 1)
            return None if upstream is None else (upstream[0] + route[0], upstream[1] + route[1])
        mode = str(driver.params["MODE"]) if "MODE" in driver.params else ""
        if driver.type != "TRELLIS_COMB" or "RAM" in mode:
            return None
        out = driver_port.rstrip("01")
        found = None
        for pin in inputs_of.get(out, []):
            for suffix in ("", "0", "1"):
                upstream = arrival(driver, pin + suffix, source, depth + 1)
                if upstream is None:
                    continue
                arc = arcs.get((pin, out), arcs.get(("A", out)))
                low, high = upstream[0] + arc[0] + route[0], upstream[1] + arc[1] + route[1]
                found = (low, high) if found is None else (min(found[0], low), max(found[1], high))
        return found

    clocks = {}
    for name, net in ctx.nets:  # noqa: F821
        driver = net.driver.cell
        if driver is None or not name.startswith("$glbnet$"):
            continue
        # nextpnr gives the primary clock network itself no delay, so a register's
        # clock arrives with the route from the clock source to the buffer
        feed = port_net(driver, "CLKI")
        user = user_of(feed, driver, "CLKI") if feed is not None else None
        route = route_delay(feed, user) if user is not None else (0.0, 0.0)
        clocks[name] = {"source": f"{feed.driver.cell.name}.{feed.driver.port}" if feed else None,
                        "early": route[0], "late": route[1]}

    def clock_of(cell_name):
        cell = ctx.cells[cell_name]  # noqa: F821
        for pin in ("CLK", "WCK", "CLKA", "CLKB", "CLK0"):
            net = port_net(cell, pin)
            if net is not None and net.name in clocks:
                return net.name
        return None

    bits = []
    for crossing in crossings:
        for bit in crossing["bits"]:
            if bit["source"] not in ctx.cells or bit["destination"] not in ctx.cells:  # noqa: F821
                bits.append(dict(bit, delay=None))
                continue
            delay = arrival(ctx.cells[bit["destination"]], bit["pin"], bit["source"], 0)  # noqa: F821
            bits.append(dict(bit, delay=delay, launch=clock_of(bit["source"]),
                             capture=clock_of(bit["destination"])))
    # Fabric routes to and from the pads named in CROSSING_PADS, USRMCLK among them
    pads = {}
    names = os.environ.get("CROSSING_PADS", "").split()
    cells = []
    for name in names:
        for candidate in (f"{name}$tr_io", name):
            if candidate in ctx.cells:  # noqa: F821
                cells.append((name, ctx.cells[candidate]))  # noqa: F821
                break
    for name, cell in cells:
        for port in ("I", "T", "PADDO"):
            net = port_net(cell, port)
            if net is not None and net.driver.cell is not None:
                route = route_delay(net, user_of(net, cell, port))
                pads[f"{name}.{port}"] = {"driver": net.driver.cell.name, "type": net.driver.cell.type,
                                          "route": route}
        net = port_net(cell, "O")
        if net is not None:
            routes = []
            for user in net.users:
                route = route_delay(net, user)
                if route is not None:
                    routes.append(route)
            if routes:
                pads[f"{name}.O"] = {"users": len(routes), "route": (min(r[0] for r in routes),
                                                                    max(r[1] for r in routes))}
    json.dump({"clocks": clocks, "bits": bits, "pads": pads}, open(os.environ["CROSSING_DELAYS_OUT"], "w"),
              indent=0)


from cdc_check import (DOMAINS, GRAY, LEVEL, FIELDS, ANSWER, HELD, RESET, FIFO_WORD)  # noqa: E402

PERIOD = {domain.format(k): period for _, domain, period in DOMAINS for k in range(4)}
PERIOD.update({domain: period for _, domain, period in DOMAINS})
# Pads whose fabric routes the interface budgets take from the route
PADS = ["flash_cs_n", "flash_mosi", "flash_miso", "phy_mdc", "network.g_mdio_pad.mdio_pad", "pps_tod",
        "network.g_flash_clock.flash_clock"]

# ----------------------------------------------------------------------------
# Bound of each kind, in destination and source periods
# ----------------------------------------------------------------------------
NOT_BOUNDED = {
    RESET: "asynchronous assertion, with the release timed by nextpnr inside the destination domain",
    FIFO_WORD: "the word is written at least one write edge before the Gray pointer that shows it, "
               "and read two read edges after that pointer is captured",
    "unresolved": "no synchronizer, reported by cdc_check.py",
}


def bound_of(kind, source_period, destination_period):
    """Maximum data delay and maximum skew within the bus, in ns."""
    if kind == GRAY:
        return min(p for p in (source_period, destination_period) if p), destination_period
    if kind in (FIELDS, ANSWER, HELD):
        return destination_period, destination_period
    if kind == LEVEL:
        return destination_period, None
    return None, None


def delays_from_nextpnr(crossings_file, routed, constraints, out):
    script = os.path.abspath(__file__)
    env = dict(os.environ, CROSSING_BITS=os.path.abspath(crossings_file), CROSSING_DELAYS_OUT=out,
               PYTHONPATH=os.path.dirname(script), CROSSING_PADS=" ".join(PADS))
    command = ["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "7", "--json", routed,
               "--lpf", constraints, "--run", script, "--threads", "1"]
    result = subprocess.run(command, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not os.path.exists(out):
        sys.exit("crossing_bounds: nextpnr did not write the path delays:\n" + result.stdout[-2000:])


def read_delays(args):
    """Path delays from an earlier run of this script, or from nextpnr now."""
    if args.delays and os.path.exists(args.delays):
        return read_json(args.delays)
    if not args.route:
        sys.exit("crossing_bounds: give a route directory or a delays file")
    out = args.delays or os.path.join(os.path.dirname(os.path.abspath(args.crossings)), "crossing_delays.json")
    delays_from_nextpnr(args.crossings, os.path.join(args.route, "routed.json"), args.constraints, out)
    return read_json(out)


def main():
    parser = argparse.ArgumentParser(description="Routed delays of the clock crossings against their bounds")
    parser.add_argument("crossings", help="crossings.json written by cdc_check.py")
    parser.add_argument("--route", help="directory of a finished route holding routed.json")
    parser.add_argument("--constraints", default="constraints/olr.lpf")
    parser.add_argument("--delays", help="path delays written by nextpnr for this script; made if missing")
    parser.add_argument("--out", help="JSON of every bounded bus with its figures")
    parser.add_argument("--period", action="append", default=[], metavar="DOMAIN=NS",
                        help="clock period to bound with instead of the design's")
    args = parser.parse_args()
    for setting in args.period:
        domain, value = setting.split("=")
        PERIOD[domain] = float(value)

    crossings = read_json(args.crossings)
    measured = read_delays(args)
    clocks = measured["clocks"]
    by_bit = {(b["source"], b["destination"], b["pin"]): b for b in measured["bits"]}

    # ------------------------------------------------------------------------
    # Every bus against its bound
    # ------------------------------------------------------------------------
    failures = []
    results = []
    unbounded = defaultdict(int)
    for crossing in crossings:
        kind = crossing["kind"]
        name = f"{crossing['from']} -> {crossing['to']} {crossing['instance']}"
        if crossing["from"] == "PLL lock":
            unbounded["PLL lock"] += 1
            continue
        if kind in NOT_BOUNDED:
            unbounded[kind] += 1
            continue
        limit, skew_limit = bound_of(kind, PERIOD.get(crossing["from"]), PERIOD.get(crossing["to"]))
        if limit is None:
            failures.append(f"{name}: no bound for {kind} between these clocks")
            continue
        bits = []
        for bit in crossing["bits"]:
            found = by_bit.get((bit["source"], bit["destination"], bit["pin"]))
            if not found or not found.get("delay") or found.get("launch") not in clocks \
                    or found.get("capture") not in clocks:
                failures.append(f"{name}: no routed path from {bit['source']} to "
                                f"{bit['destination']}.{bit['pin']}")
                continue
            launch, capture = clocks[found["launch"]], clocks[found["capture"]]
            early, late = found["delay"]
            bits.append({"early": early, "late": late,
                         "relative_early": launch["early"] + early - capture["late"],
                         "relative_late": launch["late"] + late - capture["early"]})
        if not bits:
            failures.append(f"{name}: no bit of the bus was found in the route")
            continue
        worst = max(b["late"] for b in bits)
        skew = max(b["relative_late"] for b in bits) - min(b["relative_early"] for b in bits)
        met = worst <= limit and (skew_limit is None or skew <= skew_limit)
        results.append({"from": crossing["from"], "to": crossing["to"], "kind": kind,
                        "instance": crossing["instance"], "bits": len(bits), "max_delay": round(worst, 3),
                        "max_bound": limit, "skew": round(skew, 3), "skew_bound": skew_limit, "met": met})
        if not met:
            failures.append(f"{name}: max {worst:.3f} ns against {limit:.3f}, skew {skew:.3f} ns"
                            f" against {skew_limit if skew_limit is not None else '-'}")

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------
    print(f"crossing_bounds: {len(results)} buses bounded")
    print(f"  {'from':>6s} {'to':<6s} {'kind':46s} {'bits':>4s} {'max':>6s} {'bound':>6s} "
          f"{'skew':>6s} {'bound':>6s}  instance")
    for r in sorted(results, key=lambda r: (r["from"], r["to"], r["kind"], r["instance"])):
        skew_bound = f"{r['skew_bound']:6.2f}" if r["skew_bound"] is not None else "     -"
        print(f"  {r['from']:>6s} {r['to']:<6s} {r['kind'][:46]:46s} {r['bits']:4d} {r['max_delay']:6.2f} "
              f"{r['max_bound']:6.2f} {r['skew']:6.2f} {skew_bound}  {r['instance']}"
              + ("" if r["met"] else "  OVER"))
    for pad, figure in sorted(measured.get("pads", {}).items()):
        route = figure["route"]
        print(f"crossing_bounds: pad route {pad:22s} {route[0]:6.3f} to {route[1]:6.3f} ns "
              f"{figure.get('type', str(figure.get('users', '')) + ' users')}")
    for kind, count in sorted(unbounded.items()):
        reason = NOT_BOUNDED.get(kind, "asynchronous status of the PLL, which nextpnr does not time")
        print(f"crossing_bounds: {count} {kind} crossings not bounded: {reason}")
    for line in failures:
        print("crossing_bounds:", line, file=sys.stderr)
    if args.out:
        json.dump(results, open(args.out, "w"), indent=1)
    if not results:
        print("crossing_bounds: no crossing bounded", file=sys.stderr)
        sys.exit(1)
    sys.exit(1 if failures else 0)


if "ctx" in globals():
    walk_paths()
elif __name__ == "__main__":
    main()
