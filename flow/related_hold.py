#!/usr/bin/env python3
# ============================================================================
# related_hold.py : setup and hold between outputs of one PLL
# ============================================================================

import argparse
import json
import os
import re
import sys
from fractions import Fraction
from math import lcm

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cdc_check import DOMAINS, GRAY, LEVEL, FIELDS, ANSWER, HELD, RESET, FIFO_WORD  # noqa: E402
from check_constraints import pll_outputs, read_lpf  # noqa: E402
from crossing_bounds import read_delays, read_json  # noqa: E402

SYNCHRONIZED = {GRAY, LEVEL, FIELDS, ANSWER, HELD, RESET, FIFO_WORD}
TIMING_DATABASE = "/usr/local/share/trellis/database/ECP5/timing/speed_7/cells.json"


def domain_of(net):
    for pattern, domain, _ in DOMAINS:
        match = re.match(pattern, net or "")
        if match:
            return domain.format(*match.groups())
    return None


def pll_clocks(system_file, constraints):
    """Period and phase of every PLL output in ps, exact, with its PLL."""
    frequencies = read_lpf(constraints)[2]
    clocks = {}
    for pll, (pin, params, connections) in pll_outputs(system_file).items():
        if pin not in frequencies:
            sys.exit(f"related_hold: no FREQUENCY for the {pll} reference {pin} in {constraints}")
        reference = Fraction(frequencies[pin]).limit_denominator(1000)
        vco_mhz = Fraction(reference) / int(params["CLKI_DIV"]) * int(params["CLKFB_DIV"]) * int(params["CLKOP_DIV"])
        vco_ps = Fraction(10**6) / vco_mhz
        for output in ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3"):
            domain = domain_of(connections.get(output))
            if domain is None:
                continue
            divider = int(params[f"{output}_DIV"])
            steps = int(params.get(f"{output}_CPHASE", divider - 1)) - (divider - 1)
            steps += Fraction(int(params.get(f"{output}_FPHASE", 0)), 8)
            clocks[domain] = {"pll": pll, "period": vco_ps * divider, "phase": vco_ps * steps}
    return clocks


def edge_windows(launch, capture):
    """Shortest setup window and shortest hold window over the common period, in ps."""
    common = lcm(int(launch["period"] * 8), int(capture["period"] * 8)) / Fraction(8)
    setup = hold = None
    count = int(common / launch["period"])
    for k in range(count):
        t_launch = launch["phase"] + k * launch["period"]
        m = (t_launch - capture["phase"]) // capture["period"]
        before = capture["phase"] + m * capture["period"]
        after = before + capture["period"]
        setup = after - t_launch if setup is None else min(setup, after - t_launch)
        hold = t_launch - before if hold is None else min(hold, t_launch - before)
    return setup, hold


def slice_constraints():
    """Largest setup and hold of the slice register inputs, in ns, as nextpnr reads them."""
    cells = json.load(open(TIMING_DATABASE))
    setup, hold = {}, {}
    for entry in cells["SLOGICB"]:
        if entry.get("type") == "SetupHold":
            pin = re.sub(r"\d$", "", entry["pin"])
            setup[pin] = max(setup.get(pin, 0), max(entry["setup"]) / 1000)
            hold[pin] = max(hold.get(pin, 0), max(entry["hold"]) / 1000)
    return setup, hold


def main():
    parser = argparse.ArgumentParser(description="Setup and hold between related clocks from routed delays")
    parser.add_argument("crossings", help="crossings.json written by cdc_check.py")
    parser.add_argument("--route", help="directory of a finished route holding routed.json")
    parser.add_argument("--delays", help="path delays written by crossing_bounds.py; made if missing")
    parser.add_argument("--system", default="rtl/system/system_unit.sv")
    parser.add_argument("--constraints", default="constraints/olr.lpf")
    parser.add_argument("--skew", type=float, default=0.0,
                        help="allowance in ns for skew between two primary clock nets")
    args = parser.parse_args()

    clocks = pll_clocks(args.system, args.constraints)
    pairs = sorted({(a, b) for a in clocks for b in clocks
                    if a != b and clocks[a]["pll"] == clocks[b]["pll"]})
    crossings = read_json(args.crossings)
    measured = read_delays(args)
    nets = measured["clocks"]
    by_bit = {(b["source"], b["destination"], b["pin"]): b for b in measured["bits"]}
    setup_time, hold_time = slice_constraints()

    print("related_hold: PLL outputs, period and phase in ns")
    for domain, clock in sorted(clocks.items()):
        print(f"  {domain:12s} {clock['pll']:12s} {float(clock['period']) / 1000:8.4f} "
              f"{float(clock['phase']) / 1000:8.4f}")
    print("related_hold: clock source to buffer, earliest and latest in ns")
    for net, clock in sorted(nets.items()):
        print(f"  {net:40s} {clock['early']:6.3f} {clock['late']:6.3f}  {clock['source']}")

    # ------------------------------------------------------------------------
    # Every bit between two outputs of one PLL
    # ------------------------------------------------------------------------
    failures = []
    print(f"  {'launch':>6s} {'capture':<8s} {'kind':46s} {'bits':>5s} {'setup':>7s} {'hold':>7s}  worst hold bit")
    for launch, capture in pairs:
        setup_window, hold_window = (float(w) / 1000 for w in edge_windows(clocks[launch], clocks[capture]))
        groups = {}
        for crossing in crossings:
            if (crossing["from"], crossing["to"]) != (launch, capture):
                continue
            kind = crossing["kind"]
            group = groups.setdefault(kind, {"bits": 0, "untimed": 0, "setup": None, "hold": None, "where": ""})
            if kind in (RESET, FIFO_WORD):
                group["untimed"] += len(crossing["bits"])
                continue
            for bit in crossing["bits"]:
                pin = re.sub(r"\d+$", "", bit["pin"])
                found = by_bit.get((bit["source"], bit["destination"], bit["pin"]))
                if not found or not found.get("delay") or found.get("launch") not in nets \
                        or found.get("capture") not in nets:
                    group["untimed"] += 1
                    failures.append(f"{launch} -> {capture}: no routed path to {bit['destination']}.{pin}")
                    continue
                early, late = found["delay"]
                launch_net, capture_net = nets[found["launch"]], nets[found["capture"]]
                setup = (setup_window + capture_net["early"] - launch_net["late"] - late
                         - setup_time.get(pin, 0) - args.skew)
                hold = (hold_window + launch_net["early"] + early - capture_net["late"]
                        - hold_time.get(pin, 0) - args.skew)
                group["bits"] += 1
                if group["setup"] is None or setup < group["setup"]:
                    group["setup"] = setup
                if group["hold"] is None or hold < group["hold"]:
                    group["hold"], group["where"] = hold, f"{bit['destination']}.{pin}"
                if kind not in SYNCHRONIZED and (setup < 0 or hold < 0):
                    failures.append(f"{launch} -> {capture}: {bit['source']} -> {bit['destination']}.{pin} "
                                    f"setup {setup:.3f} ns, hold {hold:.3f} ns")
        print(f"  {launch:>6s} -> {capture:<8s} setup window {setup_window:.3f} ns, hold window {hold_window:.3f} ns")
        if not groups:
            print(f"  {'':6s}    no register path between these clocks")
        for kind, group in sorted(groups.items()):
            if group["bits"] == 0:
                print(f"  {launch:>6s} {capture:<8s} {kind[:46]:46s} {0:5d}       -       -  "
                      f"{group['untimed']} bits asynchronous by design, not timed as paths")
                continue
            print(f"  {launch:>6s} {capture:<8s} {kind[:46]:46s} {group['bits']:5d} {group['setup']:7.3f} "
                  f"{group['hold']:7.3f}  {group['where'][:70]}")

    for line in failures:
        print("related_hold:", line, file=sys.stderr)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
