#!/usr/bin/env python3
# No shape above M7 in a GDS of the seven-metal stack

import argparse
import os
import re
import sys

import klayout.db as db

SEVEN_METAL_COPY = "build/kit/asap7.lyt"
KIT_LAYERS = "$FLOW_HOME/platforms/asap7/KLayout"
LAYER_NAME = re.compile(r"^(M|V)(\d+)$")


def above_m7(name):
    """M8 and up, and V7 and up (V7 joins M7 to M8)."""
    match = LAYER_NAME.match(name)
    if not match:
        return False
    level = int(match.group(2))
    return level >= 8 if match.group(1) == "M" else level >= 7


def layer_map(path):
    """Layer names to GDS layer numbers from a .lyt layer map."""
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    match = re.search(r"<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S)
    if not match:
        raise ValueError(f"{path} has no layer map")
    names = {}
    for entry in re.findall(r"'([^']*)'", match.group(1)):
        parts = re.fullmatch(r"\s*([A-Za-z0-9_.]+)\s*:\s*(\d+)/(\d+)\s*", entry)
        if not parts:
            raise ValueError(f"{path}: cannot read layer map entry {entry!r}")
        names[parts.group(1)] = int(parts.group(2))
    return names


def property_layers(path):
    """Layer names to GDS layer numbers from a .lyp, as '<name>M8 drawing ...' over '<source>80/0@1'."""
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    names = {}
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>\s*\d+\s*/\s*\d+\s+(\S+)", block)
        source = re.search(r"<source>(\d+)/(\d+)", block)
        if name and source:
            names.setdefault(name.group(1), set()).add(int(source.group(1)))
    if not names:
        raise ValueError(f"{path} names no layer")
    return names


def forbidden_layers(kit_dir, copy_path):
    """GDS layer numbers above M7, and a line saying where they came from."""
    kit_map = layer_map(os.path.join(kit_dir, "asap7.lyt"))
    kit_properties = property_layers(os.path.join(kit_dir, "asap7.lyp"))
    forbidden = {}
    for name, number in kit_map.items():
        if above_m7(name):
            forbidden.setdefault(number, name)
    for name, numbers in kit_properties.items():
        if above_m7(name):
            for number in numbers:
                if forbidden.setdefault(number, name) != name:
                    raise ValueError(f"layer {number} is {forbidden[number]} in asap7.lyt but {name} in asap7.lyp")
    if not forbidden:
        raise ValueError(f"the kit's layer files in {kit_dir} name no layer above M7")
    source = f"layer numbers of the kit's {kit_dir}/asap7.lyt and asap7.lyp"

    # The stack script's copy drops the removed layers, so it cannot give their numbers. It must agree.
    if os.path.exists(copy_path):
        copy_map = layer_map(copy_path)
        left = sorted(name for name in copy_map if name.split(".")[0] in ("M8", "M9", "V7", "V8"))
        if left:
            raise ValueError(f"the seven-metal copy {copy_path} still maps {', '.join(left)}")
        if copy_map.get("M7") != kit_map.get("M7"):
            raise ValueError(f"{copy_path} and the kit disagree on M7")
        source += f", checked against the seven-metal copy {copy_path}"
    else:
        source += f" (no seven-metal copy at {copy_path})"
    return forbidden, source


def main():
    parser = argparse.ArgumentParser(description="Fail on any GDS shape above M7")
    parser.add_argument("gds")
    parser.add_argument("--kit-layers", default=os.path.expandvars(KIT_LAYERS))
    parser.add_argument("--seven-metal-copy", default=SEVEN_METAL_COPY)
    arguments = parser.parse_args()

    try:
        if "$" in arguments.kit_layers:
            raise ValueError("FLOW_HOME is not set")
        forbidden, source = forbidden_layers(arguments.kit_layers, arguments.seven_metal_copy)
        if not os.path.isfile(arguments.gds):
            raise ValueError(f"{arguments.gds} does not exist")
        layout = db.Layout()
        layout.read(arguments.gds)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"GDS LAYERS ERROR {arguments.gds}: {error}")
        return 2

    print(f"gds_layers: {source}")
    print("gds_layers: above M7 are " + ", ".join(f"{name} {number}/*" for number, name in sorted(forbidden.items())))

    # Shapes by layer, each cell counted once for every placement of it under the tops
    tops = layout.top_cells()
    placements = {top.cell_index(): 1 for top in tops}
    for cell_index in layout.each_cell_top_down():
        count = placements.get(cell_index, 0)
        if count:
            for instance in layout.cell(cell_index).each_inst():
                child = instance.cell_index
                placements[child] = placements.get(child, 0) + count * instance.cell_inst.size()
    shapes = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        count = sum(layout.cell(cell_index).shapes(layer_index).size() * placed
                    for cell_index, placed in placements.items())
        if count:
            key = (info.layer, info.datatype)
            shapes[key] = shapes.get(key, 0) + count

    total = sum(shapes.values())
    if total == 0:
        print(f"GDS LAYERS FAIL: {arguments.gds} holds no shape")
        return 1
    misses = {key: count for key, count in shapes.items() if key[0] in forbidden}
    for (layer, datatype), count in sorted(misses.items()):
        print(f"gds_layers: {count} shapes on {layer}/{datatype} ({forbidden[layer]})")
    top_names = tops[0].name if len(tops) == 1 else f"{len(tops)} top cells"
    if misses:
        print(f"GDS LAYERS FAIL: {sum(misses.values())} of {total} shapes above M7 in {arguments.gds} ({top_names})")
        return 1
    print(f"GDS LAYERS PASS: {total} shapes on {len(shapes)} layers, none above M7 in {arguments.gds} ({top_names})")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"GDS LAYERS ERROR: {type(error).__name__}: {error}")
        sys.exit(2)
