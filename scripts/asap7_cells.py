# Run-time Icarus models of the kit's standard cells in every threshold flavour

import os
import re

KIT_VERILOG = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell")
KIT_FILES = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
             "asap7sc7p5t_SIMPLE_RVT_TT_201020.v")
FLAVOURS = ("R", "L", "SL", "SRAM")
BLOCK = re.compile(r"^(primitive|module)\s+(\w+).*?^end\1\b", re.S | re.M)

# Flip-flop outputs change 10 ps after the clock edge. With zero-delay cells a flop behind more clock buffers
# than its neighbour would sample that neighbour's new value.
FLOP = re.compile(r"^(DFF|SDF)")
FLOP_OUTPUT = re.compile(r"^(\s*)buf\s*\(\s*(QN?)\s*,", re.M)


def write_models(path, extra_cells=()):
    """Writes the kit's cell models, renamed for each flavour, and empty models of physical-only cells."""
    if not os.path.isdir(KIT_VERILOG):
        raise FileNotFoundError(f"no kit cell models in {KIT_VERILOG} (is FLOW_HOME set?)")
    primitives = {}
    modules = {}
    for name in KIT_FILES:
        with open(os.path.join(KIT_VERILOG, name), encoding="utf-8") as handle:
            text = handle.read()
        for match in BLOCK.finditer(text):
            kind, block_name = match.group(1), match.group(2)
            (primitives if kind == "primitive" else modules).setdefault(block_name, match.group(0))
    if not modules:
        raise ValueError(f"no cell model read from {KIT_VERILOG}")

    lines = ["`timescale 1ns/1ps", ""]
    lines.extend(primitives.values())
    for name, text in modules.items():
        base = name[:-len("_ASAP7_75t_R")]
        if FLOP.match(base):
            text = FLOP_OUTPUT.sub(r"\1buf #0.01 (\2,", text)
        for flavour in FLAVOURS:
            lines.append(text.replace(name, f"{base}_ASAP7_75t_{flavour}", 1))
    for cell, pins in extra_cells:
        ports = ", ".join(pins)
        declarations = "".join(f"  input {pin};\n" for pin in pins)
        lines.append(f"module {cell}({ports});\n{declarations}endmodule")
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n\n".join(lines) + "\n")
    return len(modules)


def physical_cells(modules):
    """Physical-only cells of a parsed netlist that the kit's models lack, with their connected pins."""
    found = {}
    for module in modules.values():
        for instance in module.instances:
            if instance.cell.startswith(("TAPCELL", "FILLER", "DECAP")):
                found.setdefault(instance.cell, set()).update(pin for pin in instance.pins if isinstance(pin, str))
    return [(cell, sorted(pins)) for cell, pins in sorted(found.items())]


if __name__ == "__main__":
    import sys
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import netlist
    extra = []
    if len(sys.argv) > 2:
        extra = physical_cells(netlist.parse(sys.argv[2]))
    print(f"asap7_cells: {write_models(sys.argv[1], extra)} kit cells in each flavour, {len(extra)} physical-only")
