#!/usr/bin/env python3
"""Detailed-routing violations by type, layer and place.

usage: drt_violations.py REPORT PICTURE_DATA

REPORT is the router's -output_drc file, PICTURE_DATA the macro outlines that flow/picture.tcl writes.
"""

import collections
import re
import sys


def macros(path):
    found = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if fields and fields[0] == "macro":
                found[fields[1]] = tuple(float(value) for value in fields[3:7])
    if not found:
        sys.exit(f"drt_violations: no macro outline in {path}")
    return found


def place(x, y, outlines):
    for name, (x0, y0, x1, y1) in outlines.items():
        if x0 <= x <= x1 and y0 <= y <= y1:
            role = re.search(r"u_(ctx_bank\d|stage_bank\d|desc_ram)", name)
            return "over " + (role.group(1) if role else name)

    # Staging block: the channel between the bank columns, and the strip north of it
    banks = [box for name, box in outlines.items() if "stage_bank" in name]
    west = max(box[2] for box in banks if box[0] < 260)
    east = min(box[0] for box in banks if box[0] > 260)
    top = max(box[3] for box in banks)
    bottom = min(box[1] for box in banks)
    if west < x < east and bottom <= y <= top:
        return "staging channel"
    if min(box[0] for box in banks) <= x <= max(box[2] for box in banks) and y > top:
        return "north of staging block"
    return "elsewhere"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    outlines = macros(sys.argv[2])
    by_type = collections.Counter()
    by_place = collections.Counter()
    by_bin = collections.Counter()
    kind = None
    count = 0
    with open(sys.argv[1]) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if text.startswith("violation type:"):
                kind = text.split(":", 1)[1].strip()
            elif text.startswith("srcs:") or text == "":
                continue
            elif text.startswith("bbox"):
                match = re.match(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", text)
                if not match or kind is None:
                    sys.exit(f"drt_violations: line {number} not understood: {text}")
                x0, y0, x1, y1 = (float(value) for value in match.groups()[:4])
                layer = match.group(5)
                by_type[(kind, layer)] += 1
                by_place[place((x0 + x1) / 2, (y0 + y1) / 2, outlines)] += 1
                by_bin[(int((x0 + x1) / 2 // 20) * 20, int((y0 + y1) / 2 // 20) * 20)] += 1
                count += 1
                kind = None
            else:
                sys.exit(f"drt_violations: line {number} not understood: {text}")

    print(f"{count} violations")
    print("by type and layer")
    for (kind, layer), number in by_type.most_common():
        print(f"  {number:7d}  {kind} {layer}")
    print("by place")
    for where, number in by_place.most_common():
        print(f"  {number:7d}  {where}")
    print("densest 20 um squares (lower left corner, um)")
    for (x, y), number in by_bin.most_common(8):
        print(f"  {number:7d}  {x:3d} {y:3d}")


if __name__ == "__main__":
    main()
