#!/usr/bin/env python3
# ===========================================================================
# structure_image.py : floorplan picture of a placed or routed DEF
# ===========================================================================
"""Draw the structure of a level from its DEF as a PNG.

Usage:
    structure_image.py OUT.png LAYOUT.def LEF... [--width W --height H]
                       [--start START.def] [--window X0,Y0,X1,Y1]

Run with a Python that has the klayout module ($PYTHON_EXE). The picture
shows the outline, the hardened blocks and macros, the fenced regions,
the standard cells, with the pass-through stages (u_cube_stage*), the
clock tree cells and the clock gates in colours of their own, and the
pins by group on their sides. The LEF files give the cells' sizes. With
--start, the cells that the start layout lacks (an ECO's) are drawn on top
in a colour of their own, and --window draws a part of the die.
"""
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Layer, fill colour and legend text of each kind of shape, drawn in this order
KINDS = [
    ("outline", 0x000000, None),
    ("region", 0xF6D7A7, "fenced channel rows"),
    ("cell", 0xA0A0A0, "standard cells"),
    ("stage", 0xE07000, "pass-through stages"),
    ("clock", 0xD02020, "clock tree buffers"),
    ("gate", 0x108010, "clock gates"),
    ("block", 0x5B7FC8, "slices"),
    ("macro", 0x1F3A80, "macros"),
    ("added", 0xF0C000, "cells added since the start"),
    ("pin_in", 0x0080C0, "input pins"),
    ("pin_out", 0xC000C0, "output pins"),
    ("pin_clock", 0xD02020, "clock pins"),
]


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
                    name = None
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    components = []
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components.append((name, master, float(x) / units, float(y) / units, orient))
    regions = []
    section = re.search(r"\nREGIONS \d+ ;(.*?)\nEND REGIONS", text, re.S)
    if section:
        for box in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", section.group(1)):
            regions.append([float(value) / units for value in box])
    pins = []
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    for entry in section.group(1).split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        direction = re.search(r"DIRECTION\s+(\S+)", entry)
        place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)", entry)
        use = re.search(r"USE\s+(\S+)", entry)
        if name and place and not (use and use.group(1) in ("POWER", "GROUND")):
            pins.append((name.group(1), direction.group(1) if direction else "INPUT",
                         float(place.group(1)) / units, float(place.group(2)) / units,
                         use.group(1) if use else "SIGNAL"))
    return die, components, regions, pins


def kind_of(name, master, sizes, blocks):
    if master in blocks:
        return "block"
    if master.startswith("fakeram"):
        return "macro"
    if master.startswith("ICG"):
        return "gate"
    if name.startswith(("clkbuf_", "clock_", "macro_clock_buffer", "port_clock", "slice_clock_buffer")):
        return "clock"
    if name.startswith("u_cube_stage"):
        return "stage"
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        return None
    return "cell"


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out")
    parser.add_argument("layout")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--blocks", default="orthosie_slice", help="masters drawn as hardened blocks")
    parser.add_argument("--width", type=int, default=2400)
    parser.add_argument("--height", type=int, default=1000)
    parser.add_argument("--start", help="DEF of the layout before an ECO")
    parser.add_argument("--window", help="part of the die to draw, in um")
    args = parser.parse_args(argv[1:])

    sizes = read_lef_sizes(args.lefs)
    die, components, regions, pins = read_def(args.layout)
    blocks = set(args.blocks.split(","))
    start_names = None
    if args.start:
        start_names = {name for name, _, _, _, _ in read_def(args.start)[1]}

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("STRUCTURE")
    layers = {kind: layout.layer(index + 1, 0) for index, (kind, _, _) in enumerate(KINDS)}

    def box(kind, x0, y0, x1, y1):
        top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))

    x0, y0, x1, y1 = die
    frame = 0.004 * max(x1 - x0, y1 - y0)
    for edge in ((x0, y0, x1, y0 + frame), (x0, y1 - frame, x1, y1), (x0, y0, x0 + frame, y1), (x1 - frame, y0, x1, y1)):
        box("outline", *edge)
    for region in regions:
        box("region", *region)
    counts = {"region": len(regions)}
    missing = set()
    for name, master, x, y, orient in components:
        kind = kind_of(name, master, sizes, blocks)
        if kind is None:
            continue
        if start_names is not None and name not in start_names:
            kind = "added"
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box(kind, x, y, x + width, y + height)
        counts[kind] = counts.get(kind, 0) + 1
    if missing:
        sys.exit(f"structure_image: no LEF size for {len(missing)} masters, such as {sorted(missing)[:3]}")
    mark = 0.012 * max(x1 - x0, y1 - y0)
    for name, direction, x, y, use in pins:
        kind = "pin_clock" if use == "CLOCK" or name.endswith("_clk") else ("pin_out" if direction == "OUTPUT" else "pin_in")
        box(kind, x - mark / 2, y - mark / 2, x + mark / 2, y + mark / 2)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "STRUCTURE"
    view.add_missing_layers()
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current()
        number = int(properties.source.split("/")[0])
        _, color, _ = KINDS[number - 1]
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0
        view.set_layer_properties(iterator, properties)
        iterator.next()
    view.max_hier()
    if args.window:
        view.zoom_box(db.DBox(*[float(value) for value in args.window.split(",")]))
    else:
        view.zoom_box(db.DBox(x0 - 2 * mark, y0 - 2 * mark, x1 + 2 * mark, y1 + 2 * mark))
    view.save_image(args.out, args.width, args.height)
    legend = ", ".join(f"{text} {counts.get(kind, 0) if not kind.startswith('pin') else ''}".strip()
                       for kind, _, text in KINDS if text)
    print(f"structure_image: {args.out}: {legend}")


if __name__ == "__main__":
    main(sys.argv)
