#!/usr/bin/env python3
# Threshold-voltage mix of a gate-level netlist against the specification's SLVT limit

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
SLVT_LIMIT_PCT = 35.0


def main():
    parser = argparse.ArgumentParser(description="Count cells by threshold flavour")
    parser.add_argument("netlist")
    parser.add_argument("--top", default=None)
    parser.add_argument("--design", default="design.json", help="lists the macros that may stand in the netlist")
    arguments = parser.parse_args()

    try:
        with open(arguments.design, encoding="utf-8") as handle:
            macros = set(json.load(handle)["macros"])
        modules = netlist.parse(arguments.netlist)
        top = netlist.top_module(modules, arguments.top)
        counts = netlist.flatten_counts(modules, top)
    except (OSError, KeyError, ValueError, netlist.NetlistError) as error:
        print(f"VT MIX ERROR {arguments.netlist}: {error}")
        return 2

    flavours = {name: 0 for name in FLAVOURS.values()}
    physical = 0
    macro_count = 0
    unknown = {}
    for cell, count in sorted(counts.items()):
        match = netlist.ASAP7_CELL.match(cell)
        if match and match.group("base").startswith(netlist.PHYSICAL_ONLY):
            physical += count
        elif match:
            flavours[FLAVOURS[match.group("flavour")]] += count
        elif cell in macros:
            macro_count += count
        else:
            unknown[cell] = count

    total = sum(flavours.values())
    for name, count in flavours.items():
        share = 100.0 * count / total if total else 0.0
        print(f"{name:5} {count:8d} {share:6.2f}%")
    print(f"excluded: {macro_count} macros, {physical} tap, filler and decap cells")

    if unknown:
        listed = ", ".join(f"{cell} x{count}" for cell, count in unknown.items())
        print(f"VT MIX ERROR {arguments.netlist}: cells of no known flavour or macro: {listed}")
        return 2
    if total == 0:
        print(f"VT MIX ERROR {arguments.netlist}: no standard cell to count")
        return 2

    slvt = 100.0 * flavours["SLVT"] / total
    verdict = "PASS" if slvt <= SLVT_LIMIT_PCT else "FAIL"
    print(f"VT MIX {verdict}: SLVT {flavours['SLVT']} of {total} cells, {slvt:.2f}% against {SLVT_LIMIT_PCT:.0f}%"
          f" ({arguments.netlist})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"VT MIX ERROR: {type(error).__name__}: {error}")
        sys.exit(2)
