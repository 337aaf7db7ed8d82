#!/usr/bin/env python3
# ============================================================================
# sram_read_bound.py : SRAM B read bound against its response depth
# ============================================================================
"""Compares the accumulator's in-flight entries with SRAM B's response FIFO words.

Reads the elaborated tree that `verilator --json-only` writes and checks every
instance of the detector unit in it. Exits non-zero when the two differ, when an
instance or a parameter is missing or not a constant, or when no unit is found.
"""

import json
import re
import sys

UNIT = "detector_unit"

# Instance under the unit and its parameter, log2 of the entries it holds
IN_FLIGHT = ("accumulator.flight", "DEPTH_LOG2")
RESPONSE = ("sram_b.port.response_fifo", "DEPTH_LOG2")
PORT = ("sram_b.port", "RESPONSE_DEPTH_LOG2")


def constant(node):
    """Integer value of a Verilator CONST node such as 32'sh4, or None."""
    if node.get("type") != "CONST":
        return None
    match = re.fullmatch(r"(\d+)'s?([hdbo])([0-9a-fA-F_]+)", node.get("name", ""))
    if not match:
        return None
    base = {"h": 16, "d": 10, "b": 2, "o": 8}[match.group(2)]
    return int(match.group(3).replace("_", ""), base)


def scan(node, path, cells, parameters):
    """Collects the cells and parameters of one module body."""
    if isinstance(node, list):
        for item in node:
            scan(item, path, cells, parameters)
        return
    if not isinstance(node, dict):
        return
    kind = node.get("type")
    if kind == "CELL":
        cells.append((".".join(path + [node["name"]]), node.get("modp")))
        return
    if kind == "VAR" and node.get("isParam"):
        values = [constant(value) for value in node.get("valuep", [])]
        parameters[node["name"]] = values[0] if len(values) == 1 else None
        return
    if kind == "GENBLOCK" and node.get("name"):
        name = node["name"]
        # A loop's block wraps one block per index, and only the indexed name is in the path
        if path and name.startswith(path[-1] + "["):
            path = path[:-1] + [name]
        else:
            path = path + [name]
    for key, value in node.items():
        if isinstance(value, (list, dict)):
            scan(value, path, cells, parameters)


def load(tree_path):
    tree = json.load(open(tree_path))
    modules = {}
    for module in tree["modulesp"]:
        cells, parameters = [], {}
        scan(module.get("stmtsp", []), [], cells, parameters)
        modules[module["addr"]] = {"name": module["name"], "orig": module.get("origName", module["name"]),
                                   "level": module.get("level"), "cells": cells, "parameters": parameters}
    return modules


def instances(modules):
    """Every instance path below the top module, with its module."""
    tops = [module for module in modules.values() if module["level"] == 1]
    if len(tops) != 1:
        raise ValueError(f"{len(tops)} top modules in the tree")
    found = {tops[0]["name"]: tops[0]}
    pending = [(tops[0]["name"], tops[0])]
    while pending:
        path, module = pending.pop()
        for cell, target in module["cells"]:
            if target not in modules:
                raise ValueError(f"{path}.{cell} names no module in the tree")
            found[f"{path}.{cell}"] = modules[target]
            pending.append((f"{path}.{cell}", modules[target]))
    return found


def lookup(hierarchy, unit, relative):
    path, name = relative
    module = hierarchy.get(f"{unit}.{path}")
    if module is None:
        return None, f"{unit}.{path}: no such instance"
    if name not in module["parameters"]:
        return None, f"{unit}.{path}: no parameter {name}"
    value = module["parameters"][name]
    if value is None:
        return None, f"{unit}.{path}: {name} is not a constant"
    return value, None


def main():
    if len(sys.argv) != 2:
        print("usage: sram_read_bound.py TREE_JSON")
        sys.exit(2)
    try:
        hierarchy = instances(load(sys.argv[1]))
    except (OSError, ValueError, KeyError) as error:
        print(f"sram_read_bound: cannot read {sys.argv[1]}: {error}")
        sys.exit(1)

    units = sorted(path for path, module in hierarchy.items() if module["orig"] == UNIT)
    if not units:
        print(f"sram_read_bound: no {UNIT} in {sys.argv[1]}")
        sys.exit(1)

    failed = False
    for unit in units:
        figures = {}
        for label, relative in (("in-flight entries", IN_FLIGHT), ("response FIFO words", RESPONSE),
                                ("port response depth", PORT)):
            value, problem = lookup(hierarchy, unit, relative)
            if problem:
                print(f"sram_read_bound: {problem}")
                failed = True
                continue
            figures[label] = 2 ** value
            print(f"sram_read_bound: {unit}.{relative[0]:28s} {relative[1]:20s} {value:3d}  "
                  f"{label:20s} {2 ** value:5d}")
        if len(figures) != 3:
            continue
        if len(set(figures.values())) != 1:
            print(f"sram_read_bound: {unit}: {figures['in-flight entries']} reads in flight against "
                  f"{figures['response FIFO words']} response words (port depth "
                  f"{figures['port response depth']}), MISMATCH")
            failed = True
        else:
            print(f"sram_read_bound: {unit}: {figures['in-flight entries']} reads in flight, "
                  f"{figures['response FIFO words']} response words, equal")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
