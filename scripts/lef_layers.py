#!/usr/bin/env python3
# No layer above M7 in the hand-off abstract

import argparse
import os
import re
import sys

from handoff_pins import Unreadable, read_lef

KIT_LEF = "$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef"
SEVEN_METAL_COPY = "build/kit/asap7_tech_1x_201209.lef"


def layer_order(path):
    """Layer names in the order that the technology LEF stacks them."""
    with open(path, encoding="utf-8") as handle:
        names = re.findall(r"^\s*LAYER\s+(\S+)\s*$", handle.read(), re.M)
    if not names:
        raise Unreadable(f"{path} defines no layer")
    return names


def main():
    parser = argparse.ArgumentParser(description="Fail on any abstract layer above M7")
    parser.add_argument("lef")
    parser.add_argument("--kit-lef", default=os.path.expandvars(KIT_LEF))
    parser.add_argument("--seven-metal-copy", default=SEVEN_METAL_COPY)
    arguments = parser.parse_args()
    try:
        if "$" in arguments.kit_lef:
            raise Unreadable("FLOW_HOME is not set")
        kit = layer_order(arguments.kit_lef)
        if "M7" not in kit or kit.index("M7") == len(kit) - 1:
            raise Unreadable(f"{arguments.kit_lef} has no layer above M7 to tell apart")
        above = kit[kit.index("M7") + 1:]
        copy = layer_order(arguments.seven_metal_copy)
        if copy[-1] != "M7" or set(copy) & set(above):
            raise Unreadable(f"the seven-metal copy {arguments.seven_metal_copy} ends on {copy[-1]}")
        macro, _, pins, obstructions = read_lef(arguments.lef)
    except (OSError, Unreadable) as error:
        print(f"LEF LAYERS ERROR {arguments.lef}: {error}")
        return 2

    used = {}
    for name, pin in pins.items():
        for shape in pin["shapes"]:
            used.setdefault(shape[0], []).append(f"pin {name}")
    for layer in obstructions:
        used.setdefault(layer, []).append("obstruction")
    if not used:
        print(f"LEF LAYERS ERROR {arguments.lef}: no shape on any layer")
        return 2
    misses = sorted(layer for layer in used if layer not in copy)
    for layer in misses:
        where = "above M7" if layer in above else "not in the seven-metal stack"
        print(f"lef_layers: {layer} is {where}, used by {len(used[layer])} shapes, first {used[layer][0]}")
    if misses:
        print(f"LEF LAYERS FAIL: {', '.join(misses)} in {arguments.lef} ({macro})")
        return 1
    print(f"LEF LAYERS PASS: {', '.join(sorted(used, key=copy.index))} in {arguments.lef} ({macro}), none above M7")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"LEF LAYERS ERROR: {type(error).__name__}: {error}")
        sys.exit(2)
