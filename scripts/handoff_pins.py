#!/usr/bin/env python3
# Pins of the hand-off abstract and pin order file against the final database

import argparse
import re
import sys

# Positions in um; the database counts 1 nm, and the pin order file prints three decimals
NEAR_UM = 0.0006
PIN_DIRECTIONS = {"INPUT": "INPUT", "OUTPUT": "OUTPUT", "INOUT": "INOUT"}
SUPPLY_USES = {"POWER": "POWER", "GROUND": "GROUND"}


class Unreadable(Exception):
    pass


def read_table(path):
    """The die, the pin shapes and the M7 straps written by scripts/final_pins.tcl."""
    die = None
    pins = {}
    straps = {}
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                if words[0] == "die" and len(words) == 5:
                    die = tuple(float(value) for value in words[1:])
                elif words[0] == "pin" and len(words) == 9:
                    name, signal, direction, layer = words[1:5]
                    entry = pins.setdefault(name, {"use": signal, "direction": direction, "shapes": set()})
                    entry["shapes"].add((layer, *(float(value) for value in words[5:])))
                elif words[0] == "strap" and len(words) == 7:
                    straps.setdefault(words[1], []).append((words[2], *(float(value) for value in words[3:])))
                else:
                    raise ValueError
            except ValueError:
                raise Unreadable(f"{path} line {number}: cannot read {line.strip()!r}")
    if die is None or not pins or not straps:
        raise Unreadable(f"{path} lacks the die, the pins or the straps")
    return die, pins, straps


def read_lef(path):
    """The macro's size and its pins (direction, use and shapes by layer), with the layers of its obstructions."""
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    statements = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        for part in re.findall(r"[^;]+;?", line):
            part = part.strip()
            if part:
                statements.append((number, part))
    macro = None
    size = None
    pins = {}
    obstruction_layers = set()
    pin = None
    section = None
    layer = None
    for number, statement in statements:
        words = statement.rstrip(";").split()
        keyword = words[0]
        if macro is None:
            if keyword == "MACRO" and len(words) == 2:
                macro = words[1]
            elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END"):
                continue
            else:
                raise Unreadable(f"{path} line {number}: cannot read {statement!r} outside the macro")
            continue
        if keyword == "END":
            if len(words) == 2 and words[1] == macro and pin is None and section is None:
                break
            if len(words) == 1 and section in ("port", "obs"):
                section, layer = None, None
                continue
            if len(words) == 2 and pin is not None and words[1] == pin:
                pin = None
                continue
            raise Unreadable(f"{path} line {number}: unexpected {statement!r}")
        if section in ("port", "obs"):
            if keyword == "LAYER" and len(words) == 2:
                layer = words[1]
                if section == "obs":
                    obstruction_layers.add(layer)
            elif keyword == "RECT" and len(words) == 5 and layer is not None:
                if section == "port":
                    pins[pin]["shapes"].add((layer, *(float(value) for value in words[1:])))
            else:
                raise Unreadable(f"{path} line {number}: cannot read {statement!r}")
            continue
        if pin is not None:
            if keyword == "DIRECTION" and len(words) == 2 and words[1] in PIN_DIRECTIONS:
                pins[pin]["direction"] = words[1]
            elif keyword == "USE" and len(words) == 2:
                pins[pin]["use"] = words[1]
            elif keyword == "SHAPE" or keyword.startswith("ANTENNA"):
                continue
            elif keyword == "PORT" and len(words) == 1:
                section = "port"
            else:
                raise Unreadable(f"{path} line {number}: cannot read {statement!r} in pin {pin}")
            continue
        if keyword == "PIN" and len(words) == 2:
            pin = words[1]
            if pin in pins:
                raise Unreadable(f"{path} line {number}: pin {pin} twice")
            pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": set()}
        elif keyword == "OBS" and len(words) == 1:
            section = "obs"
        elif keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
            size = (float(words[1]), float(words[3]))
        elif keyword in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
            continue
        else:
            raise Unreadable(f"{path} line {number}: cannot read {statement!r} in macro {macro}")
    else:
        raise Unreadable(f"{path} has no complete MACRO")
    if size is None or not pins:
        raise Unreadable(f"{path}: macro {macro} has no SIZE or no pin")
    return macro, size, pins, obstruction_layers


def edge_of(shape, die):
    """The die edge that a pin shape touches, or None when it touches none or several."""
    _, x0, y0, x1, y1 = shape
    dx0, dy0, dx1, dy1 = die
    touched = [edge for edge, hit in (("north", abs(y1 - dy1) < NEAR_UM), ("east", abs(x1 - dx1) < NEAR_UM),
                                      ("south", abs(y0 - dy0) < NEAR_UM), ("west", abs(x0 - dx0) < NEAR_UM)) if hit]
    return touched[0] if len(touched) == 1 else None


def same_shapes(first, second):
    def key(shape):
        return (shape[0], *(round(value, 3) for value in shape[1:]))
    return sorted(map(key, first)) == sorted(map(key, second))


def within(inner, outer):
    return (inner[0] == outer[0] and inner[1] >= outer[1] - NEAR_UM and inner[2] >= outer[2] - NEAR_UM
            and inner[3] <= outer[3] + NEAR_UM and inner[4] <= outer[4] + NEAR_UM)


def check_lef(table, lef):
    die, final_pins, straps = read_table(table)
    macro, size, lef_pins, _ = read_lef(lef)
    misses = []
    width, height = die[2] - die[0], die[3] - die[1]
    if abs(size[0] - width) > NEAR_UM or abs(size[1] - height) > NEAR_UM:
        misses.append(f"SIZE {size[0]} BY {size[1]} against the die's {width:.3f} x {height:.3f}")
    shifted = {name: {**entry, "shapes": {(shape[0], shape[1] - die[0], shape[2] - die[1], shape[3] - die[0],
                                           shape[4] - die[1]) for shape in entry["shapes"]}}
               for name, entry in final_pins.items()}
    origin_die = (0.0, 0.0, width, height)
    for name in sorted(set(shifted) - set(lef_pins)):
        misses.append(f"{name} is in the database and not in the LEF")
    for name in sorted(set(lef_pins) - set(shifted)):
        misses.append(f"{name} is in the LEF and not in the database")
    signals = 0
    for name in sorted(set(shifted) & set(lef_pins)):
        final, abstract = shifted[name], lef_pins[name]
        if final["use"] in SUPPLY_USES:
            continue
        signals += 1
        if abstract["use"] != "SIGNAL" or abstract["direction"] != PIN_DIRECTIONS.get(final["direction"]):
            misses.append(f"{name}: LEF {abstract['direction']} {abstract['use']}, database {final['direction']} {final['use']}")
        final_edges = {edge_of(shape, origin_die) for shape in final["shapes"]}
        lef_edges = {edge_of(shape, origin_die) for shape in abstract["shapes"]}
        if lef_edges != final_edges or None in lef_edges:
            misses.append(f"{name}: LEF edge {sorted(map(str, lef_edges))}, database {sorted(map(str, final_edges))}")
        elif not same_shapes(final["shapes"], abstract["shapes"]):
            misses.append(f"{name}: LEF shapes {sorted(abstract['shapes'])} differ from the database's "
                          f"{sorted(final['shapes'])}")

    # Supply pins on the M7 straps
    supplies = 0
    unpinned = 0
    for net, wires in sorted(straps.items()):
        abstract = lef_pins.get(net)
        if abstract is None:
            misses.append(f"supply {net} has {len(wires)} M7 straps and no LEF pin")
            continue
        supplies += 1
        if abstract["use"] != SUPPLY_USES.get(shifted.get(net, {}).get("use")):
            misses.append(f"{net}: LEF USE {abstract['use']}, database {shifted.get(net, {}).get('use')}")
        shapes = abstract["shapes"]
        if not shapes or any(shape[0] != "M7" for shape in shapes):
            misses.append(f"{net}: LEF pin shapes on {sorted({shape[0] for shape in shapes})}, not M7 alone")
        # The database's supply pins are the abstract's: the full-height straps carry them, and the short
        # row-end straps beside the macros (flow/pdn_straps.tcl) carry none, since supply enters on the
        # full-height ones. A full-height strap without a pin fails even where the database lacks it too.
        database = shifted.get(net, {}).get("shapes", set())
        if not same_shapes(database, shapes):
            misses.append(f"{net}: {len(shapes)} LEF pin shapes differ from the database's {len(database)}")
        wires = [(wire[0], wire[1] - die[0], wire[2] - die[1], wire[3] - die[0], wire[4] - die[1]) for wire in wires]
        full = max(wire[4] - wire[2] for wire in wires)
        bare = [wire for wire in wires if not any(within(wire, shape) for shape in shapes)]
        short = [wire for wire in bare if wire[4] - wire[2] < full - NEAR_UM]
        bare = [wire for wire in bare if wire not in short]
        unpinned += len(short)
        stray = [shape for shape in shapes if not any(within(shape, wire) for wire in wires)]
        if bare:
            misses.append(f"{net}: {len(bare)} of {len(wires)} full-height M7 straps have no LEF pin shape, "
                          f"first at x {bare[0][1]:.3f}")
        if stray:
            misses.append(f"{net}: {len(stray)} LEF pin shapes lie on no strap, first at x {stray[0][1]:.3f}")
    if not signals or not supplies:
        raise Unreadable(f"{signals} signal pins and {supplies} supply pins compared")
    return misses, f"{signals} signal pins and {supplies} supply pins of {macro}, " \
                   f"{sum(len(wires) for wires in straps.values())} M7 straps ({unpinned} shorter row-end straps " \
                   f"without a pin, as in the database)"


def check_pin_order(table, order):
    die, final_pins, _ = read_table(table)
    expected = {}
    for name, entry in final_pins.items():
        if entry["use"] in SUPPLY_USES:
            continue
        for shape in entry["shapes"]:
            edge = edge_of(shape, die)
            x = (shape[1] + shape[3]) / 2 - die[0]
            y = (shape[2] + shape[4]) / 2 - die[1]
            expected.setdefault(edge, []).append((x if edge in ("north", "south") else y, name, shape[0], x, y))
    listed = {}
    with open(order, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                edge, index, name, layer, x, y = words
                listed.setdefault(edge, []).append((int(index), name, layer, float(x), float(y)))
            except ValueError:
                raise Unreadable(f"{order} line {number}: cannot read {line.strip()!r}")
    if not listed:
        raise Unreadable(f"{order} lists no pin")
    misses = []
    if None in expected:
        misses.append(f"{len(expected[None])} database pins touch no single edge, first {expected[None][0][1]}")
    for edge in sorted(set(expected) | set(listed), key=str):
        if edge is None:
            continue
        want = [entry[1:] for entry in sorted(expected.get(edge, []))]
        have = sorted(listed.get(edge, []))
        if [entry[0] for entry in have] != list(range(1, len(have) + 1)):
            misses.append(f"{edge}: indices are not 1 to {len(have)}")
        if len(want) != len(have):
            misses.append(f"{edge}: {len(have)} pins listed, {len(want)} in the database")
        for position, (wanted, had) in enumerate(zip(want, have), 1):
            if wanted[:2] != had[1:3] or abs(wanted[2] - had[3]) > NEAR_UM or abs(wanted[3] - had[4]) > NEAR_UM:
                misses.append(f"{edge} {position}: listed {had[1]} {had[2]} at {had[3]:.3f} {had[4]:.3f}, "
                              f"database {wanted[0]} {wanted[1]} at {wanted[2]:.3f} {wanted[3]:.3f}")
                break
    counts = ", ".join(f"{edge} {len(entries)}" for edge, entries in sorted(listed.items()))
    return misses, f"{sum(len(entries) for entries in listed.values())} pins ({counts})"


def main():
    parser = argparse.ArgumentParser(description="Compare the abstract or the pin order file with the final pins")
    parser.add_argument("view", choices=("lef", "pin-order"))
    parser.add_argument("table", help="pin table of the final database (scripts/final_pins.tcl)")
    parser.add_argument("file", help="the LEF abstract or the pin order file")
    arguments = parser.parse_args()
    label = "LEF PINS" if arguments.view == "lef" else "PIN ORDER"
    try:
        check = check_lef if arguments.view == "lef" else check_pin_order
        misses, summary = check(arguments.table, arguments.file)
    except (OSError, Unreadable) as error:
        print(f"{label} ERROR {arguments.file}: {error}")
        return 2
    for miss in misses[:20]:
        print(f"handoff_pins: {miss}")
    if misses:
        print(f"{label} FAIL: {len(misses)} differences from the final database in {arguments.file}")
        return 1
    print(f"{label} PASS: {summary} equal the final database in {arguments.file}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"HANDOFF PINS ERROR: {type(error).__name__}: {error}")
        sys.exit(2)
