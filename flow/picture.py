# Layout and staging-block congestion pictures, drawn with KLayout from flow/picture.tcl's data

import csv
import os
import re
import sys

from klayout import db, lay

flow_dir = os.environ["FLOW_DIR"]
reports = os.path.join(flow_dir, "reports")
layout_data = os.path.join(reports, os.environ.get("PICTURE_DATA", "6_final_picture.txt"))
congestion_data = os.path.join(reports, os.environ.get("CONGESTION_DATA", "5_1_grt_congestion.csv"))
overflow_report = os.path.join(reports, os.environ.get("OVERFLOW_REPORT", "grt_congestion.rpt"))
width_px = int(os.environ.get("PICTURE_WIDTH", "960"))

DENSITY_STEPS = [0.1, 0.2, 0.3, 0.4, 0.5, 0.6, 0.7, 0.8]
DENSITY_COLOURS = [0xfff7ec, 0xfee8c8, 0xfdd49e, 0xfdbb84, 0xfc8d59, 0xef6548, 0xd7301f, 0xb30000, 0x7f0000]
USAGE_STEPS = [50, 60, 70, 80, 90, 100]
USAGE_COLOURS = [0xf7fbff, 0xc6dbef, 0x9ecae1, 0xfee391, 0xfe9929, 0xd7301f, 0x67000d]
SUPPLY_COLOURS = {"VDD": 0xc2185b, "VSS": 0x1565c0}
TEXT_COLOUR = 0x202020
MACRO_FILL = 0xdde3ea
MACRO_FRAME = 0x1f2f4f


def fail(message):
    print(f"picture: {message}", file=sys.stderr)
    sys.exit(1)


def role(name):
    """The macro's role in the engine, from its instance name."""
    for pattern, words in ((r"ctx_bank(\d+)", "context RAM {}"), (r"stage_bank(\d+)", "staging bank {}"),
                           (r"desc_ram", "descriptor RAM")):
        match = re.search(pattern, name)
        if match:
            return words.format(*match.groups())
    return name.removesuffix(".u_macro")


def read_layout(path):
    if not os.path.exists(path):
        fail(f"{path} is missing; run flow/picture.tcl first")
    found = {"macros": [], "straps": [], "density": {}}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            kind, values = fields[0], fields[1:]
            if kind in ("die", "core"):
                found[kind] = db.DBox(*map(float, values))
            elif kind == "source":
                found["source"] = values[0]
            elif kind == "macro":
                found["macros"].append((values[0], db.DBox(*map(float, values[2:6]))))
            elif kind == "bins":
                found["bin"] = float(values[0])
            elif kind == "density":
                found["density"][int(values[0])] = [None if value == "-" else float(value) for value in values[1:]]
            elif kind == "strap":
                found["straps"].append((values[0], values[1], db.DBox(*map(float, values[2:6]))))
    if "die" not in found or not found["macros"] or not found["density"]:
        fail(f"{path} holds no die, macro or density lines")
    return found


class Drawing:
    """A scratch layout whose layers carry the colours, rendered to PNG."""

    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.text = db.TextGenerator.default_generator()

    def layer(self, fill, frame=None, width=0, pattern=0):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, frame if frame is not None else fill, width, pattern))
        return index

    def box(self, layer, box):
        self.top.shapes(layer).insert(box)

    def label(self, layer, words, x, y, height, anchor="left", vertical=False, backing=None):
        region = self.text.text(words, self.layout.dbu, height)
        size = region.bbox()
        if vertical:
            region = region.transformed(db.ICplxTrans(1.0, 90, False, 0, 0))
            size = region.bbox()
        dx = {"left": -size.left, "centre": -size.center().x, "right": -size.right}[anchor]
        dy = -size.center().y
        region.move(round(x / self.layout.dbu) + dx, round(y / self.layout.dbu) + dy)
        self.top.shapes(layer).insert(region)
        if backing is not None:
            pad = round(0.3 * height / self.layout.dbu)
            self.top.shapes(backing).insert(region.bbox().enlarged(pad, pad))

    def save(self, path, area, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        index = view.show_layout(self.layout, False)
        view.active_cellview_index = index
        view.clear_layers()
        for layer, fill, frame, frame_width, pattern in self.styles:
            properties = lay.LayerPropertiesNode()
            info = self.layout.get_info(layer)
            properties.source = f"{info.layer}/{info.datatype}@1"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.width = frame_width
            properties.dither_pattern = pattern
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        height = round(width * area.height() / area.width())
        view.save_image_with_options(path, width, height, 0, 2, 0, area, False)
        print(f"picture: {path} ({width} x {height} px)")


def macro_label(drawing, layer, words, box, text_um):
    """Along a tall macro, or across a wide one in up to two lines."""
    vertical = box.height() > 1.5 * box.width()
    length, across = (box.height(), box.width()) if vertical else (box.width(), box.height())
    lines = [words]
    if 0.62 * len(words) * text_um > 0.9 * length and " " in words:
        lines = words.split(" ", 1)
    size = min(text_um, 0.9 * length / (0.62 * max(map(len, lines))), 0.6 * across / len(lines))
    for number, line in enumerate(lines):
        offset = (number - (len(lines) - 1) / 2) * size * 1.5
        x, y = (box.center().x + offset, box.center().y) if vertical else (box.center().x, box.center().y - offset)
        drawing.label(layer, line, x, y, size, "centre", vertical)


def scale_legend(drawing, colours, steps, unit, x, y, step_um, height_um, text_um, title):
    text = drawing.layer(TEXT_COLOUR)
    drawing.label(text, title, x, y + height_um / 2, text_um)
    x += len(title) * text_um * 0.62 + step_um / 2
    for number, colour in enumerate(colours):
        patch = drawing.layer(colour, TEXT_COLOUR, 1)
        drawing.box(patch, db.DBox(x + number * step_um, y, x + (number + 1) * step_um, y + height_um))
    for number, step in enumerate(steps):
        drawing.label(text, f"{step:g}", x + (number + 1) * step_um, y - text_um * 0.9, text_um * 0.85, "centre")
    drawing.label(text, unit, x + len(colours) * step_um + text_um * 0.4, y + height_um / 2, text_um)
    return x + len(colours) * step_um + text_um * 2


def density_bins(drawing, found, levels, window, transform):
    die, bin_um = found["die"], found["bin"]
    for row, shares in found["density"].items():
        for column, share in enumerate(shares):
            if share is None:
                continue
            x0 = die.left + column * bin_um
            y0 = die.bottom + row * bin_um
            box = db.DBox(x0, y0, min(x0 + bin_um, die.right), min(y0 + bin_um, die.top)) & window
            if not box.empty():
                drawing.box(levels[sum(share >= step for step in DENSITY_STEPS)], transform * box)


def layout_picture(found, path):
    drawing = Drawing()
    die = found["die"]
    text_um = die.width() / 60
    margin = text_um * 0.8
    levels = [drawing.layer(colour) for colour in DENSITY_COLOURS]
    macro_fill = drawing.layer(MACRO_FILL, MACRO_FRAME, 2)
    straps = {(net, layer): drawing.layer(colour) for layer in ("M6", "M7") for net, colour in SUPPLY_COLOURS.items()}
    frame = drawing.layer(0xffffff, 0x202020, 2, 1)
    text = drawing.layer(TEXT_COLOUR)

    # Cell area per bin and the macros
    density_bins(drawing, found, levels, die, db.DCplxTrans())
    drawing.box(drawing.layer(0xffffff, 0x404040, 1, 1), die)
    for name, box in found["macros"]:
        drawing.box(macro_fill, box)
        macro_label(drawing, text, role(name), box, text_um)

    # Supply straps in a window
    # At this scale the straps of the grid would cover the density map, so they are drawn only in
    # a window at the core's centre, enlarged below the layout.
    zoom = 6.0
    core = found["core"]
    centre = core.center()
    window = db.DBox(centre.x - 11.0, centre.y - 6.0, centre.x + 11.0, centre.y + 6.0)
    drawing.box(frame, window)
    inset_top = die.bottom - margin * 2
    inset = db.DBox(die.right - window.width() * zoom, inset_top - window.height() * zoom, die.right, inset_top)
    transform = db.DCplxTrans(zoom, 0, False, inset.left - window.left * zoom, inset.bottom - window.bottom * zoom)
    density_bins(drawing, found, levels, window, transform)
    for name, box in found["macros"]:
        if box.overlaps(window):
            drawing.box(macro_fill, transform * (box & window))
    for net, layer, box in found["straps"]:
        if (net, layer) in straps and box.overlaps(window):
            drawing.box(straps[net, layer], transform * (box & window))
    drawing.box(frame, inset)
    drawing.label(text, f"window at the core's centre, {zoom:g} times", inset.left, inset.top + margin * 0.5 + text_um / 2,
                  text_um * 0.85)

    # Title and legends
    drawing.label(text, f"{found['source']}: placed cell area per {found['bin']:g} um bin, SRAM macros by role",
                  die.left, die.top + margin + text_um / 2, text_um)
    y = inset_top - text_um * 1.5
    scale_legend(drawing, DENSITY_COLOURS, [round(100 * step) for step in DENSITY_STEPS], "%", die.left, y,
                 text_um * 1.6, text_um, text_um, "cell area")
    y -= text_um * 3.5
    x = die.left
    for net, colour in SUPPLY_COLOURS.items():
        drawing.box(drawing.layer(colour), db.DBox(x, y, x + text_um * 1.6, y + text_um))
        drawing.label(text, net, x + text_um * 2.0, y + text_um / 2, text_um)
        x += text_um * 2.0 + (len(net) + 1) * text_um * 0.62
    drawing.label(text, "straps", x, y + text_um / 2, text_um)
    drawing.label(text, "M7 vertical, M6 horizontal", die.left, y - text_um * 1.8, text_um)

    area = db.DBox(die.left - margin, inset.bottom - margin, die.right + margin, die.top + margin + text_um * 1.5)
    drawing.save(path, area, width_px)


def read_congestion(path):
    if not os.path.exists(path):
        fail(f"{path} is missing; run flow/congestion.tcl on the global-route database first")
    cells = []
    with open(path) as stream:
        reader = csv.reader(stream)
        next(reader)
        for row in reader:
            cells.append((db.DBox(*map(float, row[:4])), float(row[4])))
    if not cells:
        fail(f"{path} holds no routing cells")
    return cells


def read_overflow(path):
    """The routing cells that the grt stage left over capacity. The router writes the report only then."""
    if not os.path.exists(path):
        return []
    number = r"\s*([-\d.]+)\s*"
    with open(path) as stream:
        found = re.findall(rf"bbox = \({number},{number}\) - \({number},{number}\)", stream.read())
    return [db.DBox(*map(float, box)) for box in sorted(set(found))]


def congestion_picture(found, cells, overflow, path):
    drawing = Drawing()
    banks = [(name, box) for name, box in found["macros"] if "stage_bank" in name]
    if not banks:
        fail("no staging bank among the macros")
    block = db.DBox()
    for name, box in banks:
        block += box
    area = block.enlarged(10, 10) & found["die"]
    text_um = area.width() / 45

    # Routing usage
    levels = [drawing.layer(colour) for colour in USAGE_COLOURS]
    for box, value in cells:
        if box.overlaps(area):
            drawing.box(levels[sum(value > step for step in USAGE_STEPS)], box & area)

    # Overflow in the pass's own global route
    outline = drawing.layer(0xffffff, 0x000000, 2, 1)
    shown = [box for box in overflow if box.overlaps(area)]
    for box in shown:
        drawing.box(outline, box & area)

    # Banks and channel
    frame = drawing.layer(0xffffff, MACRO_FRAME, 3, 1)
    backing = drawing.layer(0xffffff, MACRO_FRAME, 1)
    text = drawing.layer(TEXT_COLOUR)
    for name, box in banks:
        drawing.box(frame, box)
        drawing.label(text, role(name), box.center().x, box.center().y, min(text_um, box.width() / 9), "centre",
                      backing=backing)
    west = max(box.right for name, box in banks if box.center().x < block.center().x)
    east = min(box.left for name, box in banks if box.center().x > block.center().x)
    margin = text_um * 0.8
    drawing.label(text, "channel", (west + east) / 2, area.top + margin + text_um / 2, text_um * 0.9, "centre")
    drawing.label(text, f"{found['grt_source']}: global-route usage around the staging banks",
                  area.left, area.top + margin * 2 + text_um * 1.6, text_um)

    y = area.bottom - margin - 2 * text_um
    scale_legend(drawing, USAGE_COLOURS, USAGE_STEPS, "% of capacity", area.left, y, text_um * 2.2, text_um, text_um,
                 "usage")
    report = os.path.basename(overflow_report)
    if os.path.exists(overflow_report):
        words = f"{report}: {len(shown)} of {len(overflow)} routing cells over capacity lie here, outlined"
    else:
        words = f"{report} not found: the router writes it only when cells are over capacity"
    y -= text_um * 3
    drawing.label(text, words, area.left, y, text_um * 0.85)
    drawing.save(path, db.DBox(area.left - margin, y - text_um * 1.2, area.right + margin,
                               area.top + margin * 2 + text_um * 2.4), width_px)


found = read_layout(layout_data)
stem = os.path.basename(layout_data).removesuffix("_picture.txt")
layout_picture(found, os.path.join(reports, f"{stem}_layout.png"))
congestion_stem = os.path.basename(congestion_data).removesuffix("_congestion.csv")
found["grt_source"] = f"{congestion_stem}.odb"
congestion_picture(found, read_congestion(congestion_data), read_overflow(overflow_report),
                   os.path.join(reports, f"{congestion_stem}_congestion_staging.png"))
