#!/usr/bin/env python3
# ===========================================================================
# clock_image.py : clock tree picture of a routed DEF
# ===========================================================================
"""Draw the clock tree of a routed DEF as a PNG.

Usage:
    clock_image.py OUT.png LAYOUT.def LEF... [--width W --height H]
                   [--window X0,Y0,X1,Y1] [--title TEXT]

Run with a Python that has the klayout module ($PYTHON_EXE). Clock nets
are traced from the input ports through buffers, inverters and clock
gates (CLK to GCLK) to the clock pins of registers, gates, macros and
blocks. Cells and routed wires are coloured by tree level, a wire taking
the level of its driver, and clock buffers with no scripted name are
shown as the tree builder's. One line per level gives its cell count and
wire length.
"""
import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# ---------------------------------------------------------------------------
# Levels
# ---------------------------------------------------------------------------
# Key, colour, legend text and instance pattern, matched in this order
# against the unescaped name. Gates and the tree builder's buffers are
# found by master and by the trace, not by name.
LEVELS = [
    ("port",         0x007070, "clock ports",                  None),
    ("pad",          0xFF00C8, "pad buffers",                  r".*_pad_\d+|top_clock_strip_pad_\d+_\d+"),
    ("root",         0xA00000, "root buffer",                  r"slice_clock_root"),
    ("root_gate",    0xFF2020, "root gate",                    r"u_root_gate\.u_icg"),
    ("root_group",   0x005A00, "buffer in place of a gate",    r"slice_clock_root_group"),
    ("h1",           0x700000, "H tree level 1",               r"top_clock_h1"),
    ("h2",           0xB00000, "H tree level 2",               r"top_clock_h2_\d+"),
    ("h3",           0xE83030, "H tree level 3",               r"top_clock_h3_\d+"),
    ("h4",           0xFF7070, "H tree level 4",               r"top_clock_h4_\d+"),
    ("tap",          0x904000, "tap buffers",                  r"top_clock_tap_\d+"),
    ("strip_root",   0xC07800, "strip roots",                  r"top_clock_strip_root_\d+"),
    ("strip_gate",   0x70B000, "strip gate buffers",           r"top_clock_strip_gate_\d+"),
    ("trunk_1",      0xFF8C00, "trunk stage 1",                r"slice_trunk_1_\d+|top_strip_[^_]+_1_\d+"),
    ("trunk_2",      0xD0A800, "trunk stage 2",                r"slice_trunk_2_\d+|top_strip_[^_]+_2_\d+"),
    ("ungated",      0x8B4513, "ungated branch",               r"(slice|top)_clock_ungated.*|slice_ungated_.*"),
    ("first",        0x00A8B0, "first buffers beside gates",   r"(slice|top)_clock_group_\d+_leaf_root.*"),
    ("leaf",         0x1E50FF, "leaf buffers",                 r"(slice|top)_clock_group_\d+_leaf_\d+"),
    ("macro_end",    0xC080FF, "buffers beside the macros",    r"slice_clock_macro_end_.*|top_clock_memory_end_.*"),
    ("macro",        0x7000B0, "macro clock buffers",          r"slice_clock_macro_.*|top_clock_memory_.*"),
    ("port_balance", 0x708000, "port register balance",        r"port_clock_buffer_.*|.*_port_split"),
    ("slew_rep",     0xB03060, "clock slew repeaters",         r"top_clock_slew_repeater_\d+"),
    ("cube_trunk",   0x003070, "cube trunk",                   r"top_cube_c\d+(_\d+)?|top_cube_gate_repeater_\d+"),
    ("cube_spine",   0x0070E0, "cube spine",                   r"top_cube_spine_.*"),
    ("cube_leaf",    0x30C0FF, "cube leaf buffers",            r"top_cube_leaf_.*"),
    ("cube_ungated", 0x5A3A1A, "cube ungated buffer",          r"top_cube_ungated"),
    ("gate",         0x10A010, "clock gates",                  None),
    ("builder",      0xE00070, "tree builder's buffers",       None),
]
PATTERNS = [(key, re.compile(pattern)) for key, _, _, pattern in LEVELS if pattern]

# Drawing order of wires and cells, leaves first so that the trunks stay
# visible, and the legend's order reversed
STACK = ["builder", "leaf", "pad", "first", "gate", "port_balance", "slew_rep", "ungated", "cube_ungated",
         "macro_end", "macro", "cube_leaf", "trunk_2", "trunk_1", "strip_gate", "strip_root", "tap",
         "cube_spine", "cube_trunk", "root_group", "root_gate", "root", "h4", "h3", "h2", "h1", "port"]
FINE_WIRES = ("builder", "leaf", "pad", "first", "gate")

# Background shapes, drawn under the wires
BACKGROUND = [
    ("cell",    0xEBEBEB, "standard cells"),
    ("block",   0xC9D6F0, "slices"),
    ("macro_b", 0xA9B6DA, "macros"),
    ("outline", 0x000000, None),
]

PASS_MASTERS = ("BUF", "HB", "INV", "CKINV")
SKIP_MASTERS = ("TAPCELL", "FILLER", "DECAP")


# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------
def read_lefs(paths):
    sizes, classes, pins = {}, {}, {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    macro, pin = words[1], None
                    pins.setdefault(macro, {})
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    classes[macro] = words[1].rstrip(";")
                elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
                elif words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                    pins[macro][pin] = ["INPUT", "SIGNAL"]
                elif pin and words[0] == "DIRECTION":
                    pins[macro][pin][0] = words[1].rstrip(";")
                elif pin and words[0] == "USE":
                    pins[macro][pin][1] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) >= 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = pin = None
    return sizes, classes, pins


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------
def section_lines(lines, name):
    start = next((index for index, line in enumerate(lines) if line.startswith(name + " ")), None)
    if start is None:
        return []
    end = next(index for index in range(start, len(lines)) if lines[index].startswith("END " + name))
    return lines[start + 1:end]


def entries(lines):
    """Yield each '- NAME ... ;' statement of a section as its list of lines."""
    block = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("- "):
            block = [stripped]
        elif block:
            block.append(stripped)
        if block and stripped.endswith(";"):
            yield block
            block = []


def read_def(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    head = "\n".join(lines[:200])
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", head).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", head).groups()]
    design = re.search(r"^DESIGN\s+(\S+)", head, re.M)

    components = {}
    for block in entries(section_lines(lines, "COMPONENTS")):
        text = " ".join(block)
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", text)
        if match:
            name, master, x, y, orient = match.groups()
            components[name] = (master, float(x) / units, float(y) / units, orient)

    ports = {}
    for block in entries(section_lines(lines, "PINS")):
        text = " ".join(block)
        name = re.match(r"-\s+(\S+)", text).group(1)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", text)
        ports[name] = direction.group(1) if direction else "INPUT"

    nets = {}
    for block in entries(section_lines(lines, "NETS")):
        header = []
        for index, line in enumerate(block):
            cut = re.search(r"(^|\s)\+\s", line)
            if cut:
                header.append(line[:cut.start()])
                break
            header.append(line)
        header = " ".join(header)
        name = re.match(r"-\s+(\S+)", header).group(1)
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header)
        nets[name] = (connections, block[index:])
    return (design.group(1) if design else "design"), units, die, components, ports, nets


def route_segments(route_lines, units):
    """Centreline segments of the ROUTED, FIXED and NEW wires, in um."""
    segments = []
    text = " ".join(route_lines)
    for piece in re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\s+|\sNEW\s+", text)[1:]:
        piece = piece.split(" + ")[0]
        if "RECT" in piece or "VIRTUAL" in piece:
            continue
        previous = None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece):
            px = previous[0] if x == "*" else float(x) / units
            py = previous[1] if y == "*" else float(y) / units
            if previous is not None and (px, py) != previous:
                segments.append((previous[0], previous[1], px, py))
            previous = (px, py)
    return segments


# ---------------------------------------------------------------------------
# Clock trace
# ---------------------------------------------------------------------------
def is_clock_pin(master, pin, pins):
    use = pins.get(master, {}).get(pin, ["INPUT", "SIGNAL"])[1]
    return use == "CLOCK" or re.fullmatch(r"(\w*_)?clk", pin, re.I) is not None


def trace_clocks(components, ports, nets, pins):
    net_of = {}
    for net, (connections, _) in nets.items():
        for connection in connections:
            net_of[connection] = net

    def outputs(instance):
        master = components[instance][0]
        return [net_of[(instance, pin)] for pin, (direction, _) in pins.get(master, {}).items()
                if direction == "OUTPUT" and (instance, pin) in net_of]

    # forward from the input ports
    starts = {net for net, (connections, _) in nets.items()
              for instance, pin in connections if instance == "PIN" and ports.get(pin) == "INPUT"}
    children, sinks = {}, set()
    pending = list(starts)
    while pending:
        net = pending.pop()
        if net in children:
            continue
        children[net] = []
        for instance, pin in nets[net][0]:
            if instance == "PIN" or instance not in components:
                continue
            master = components[instance][0]
            direction = pins.get(master, {}).get(pin, ["INPUT"])[0]
            if direction != "INPUT":
                continue
            if master.startswith("ICG") and pin == "CLK":
                sinks.add(net)
                following = [net_of[(instance, "GCLK")]] if (instance, "GCLK") in net_of else []
            elif master.startswith(PASS_MASTERS):
                following = outputs(instance)
            else:
                if is_clock_pin(master, pin, pins):
                    sinks.add(net)
                continue
            children[net].extend(following)
            pending.extend(following)

    # keep the nets that lead to a clock pin
    reaches = {}
    for start in starts:
        stack = [(start, False)]
        while stack:
            net, done = stack.pop()
            if done:
                reaches[net] = net in sinks or any(reaches.get(child, False) for child in children[net])
            elif net not in reaches:
                reaches[net] = False
                stack.append((net, True))
                stack.extend((child, False) for child in children[net] if child not in reaches)
    clock_nets = {net for net, value in reaches.items() if value}
    clock_ports = sorted(pin for net in clock_nets for instance, pin in nets[net][0] if instance == "PIN"
                         and ports.get(pin) == "INPUT")
    return clock_nets, clock_ports


def level_of(name, master, on_clock_net):
    plain = name.replace("\\", "")
    for key, pattern in PATTERNS:
        if pattern.fullmatch(plain):
            if key == "root_gate" or not master.startswith("ICG"):
                return key
    if master.startswith("ICG"):
        return "gate"
    if on_clock_net and master.startswith(PASS_MASTERS):
        return "builder"
    return None


# ---------------------------------------------------------------------------
# Drawing
# ---------------------------------------------------------------------------
def background_kind(master, classes):
    if master.startswith("fakeram"):
        return "macro_b"
    return "block" if classes.get(master) == "BLOCK" else "cell"


def clip(box, window):
    if window is None:
        return box
    part = box & window
    return None if part.empty() else part


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out")
    parser.add_argument("layout")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--width", type=int, default=2400)
    parser.add_argument("--height", type=int, help="taken from the drawn area when not given")
    parser.add_argument("--window", help="part of the die to draw, in um")
    parser.add_argument("--title", help="title line, the design name by default")
    args = parser.parse_args(argv[1:])

    for path in [args.layout] + args.lefs:
        if not os.path.isfile(path):
            sys.exit(f"clock_image: no file {path}")

    sizes, classes, pins = read_lefs(args.lefs)
    design, units, die, components, ports, nets = read_def(args.layout)
    clock_nets, clock_ports = trace_clocks(components, ports, nets, pins)
    if not clock_ports:
        sys.exit(f"clock_image: no clock port found in {args.layout} "
                 "(no input port reaches a clock pin through buffers and gates)")

    # cells by level
    on_clock = {instance for net in clock_nets for instance, _ in nets[net][0]}
    levels, missing, counts, background_counts = {}, set(), {}, {}
    for name, (master, _, _, _) in components.items():
        if master.startswith(SKIP_MASTERS):
            continue
        if master not in sizes:
            missing.add(master)
        level = level_of(name, master, name in on_clock)
        if level:
            levels[name] = level
            counts[level] = counts.get(level, 0) + 1
        else:
            kind = background_kind(master, classes)
            background_counts[kind] = background_counts.get(kind, 0) + 1
    if missing:
        sys.exit(f"clock_image: no LEF size for {len(missing)} masters, such as {sorted(missing)[:3]}")

    # wires by the level of the driver
    wires, lengths = [], {}
    for net in clock_nets:
        connections, route = nets[net]
        level = None
        for instance, pin in connections:
            if instance == "PIN":
                if ports.get(pin) == "INPUT":
                    level = "port"
            elif instance in components:
                master = components[instance][0]
                if pins.get(master, {}).get(pin, ["INPUT"])[0] == "OUTPUT":
                    level = levels.get(instance, "builder")
            if level:
                break
        level = level or "builder"
        for segment in route_segments(route, units):
            ax, ay, bx, by = segment
            lengths[level] = lengths.get(level, 0.0) + abs(bx - ax) + abs(by - ay)
            wires.append((level, segment))

    # picture size
    legends = {key: (color, legend) for key, color, legend, _ in LEVELS}
    shown = [(key, *legends[key], counts.get(key)) for key in reversed(STACK) if counts.get(key) or lengths.get(key)]
    shown += [(kind, color, legend, background_counts[kind]) for kind, color, legend in BACKGROUND
              if legend and background_counts.get(kind)]
    x0, y0, x1, y1 = die
    window = db.DBox(*[float(value) for value in args.window.split(",")]) if args.window else None
    view_box = window if window else db.DBox(x0, y0, x1, y1)
    text_height = max(view_box.height() / 40, view_box.width() / 120)
    legend_left = view_box.right + 2 * text_height
    legend_width = 0.75 * text_height * (4 + max(len(f"{legend}  {number}") for _, _, legend, number in shown))
    legend_bottom = view_box.top - 1.6 * text_height * len(shown)
    extent = db.DBox(view_box.left - text_height, min(view_box.bottom, legend_bottom) - text_height,
                     legend_left + legend_width, view_box.top + 3 * text_height)
    width = args.width
    height = args.height or int(round(width * extent.height() / extent.width()))
    pixel = max(extent.width() / width, extent.height() / height)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("CLOCKS")
    order = [(kind, color) for kind, color, _ in BACKGROUND[:-1]]
    order += [("wire_" + key, legends[key][0]) for key in STACK]
    order += [("cell_" + key, legends[key][0]) for key in STACK]
    order += [(BACKGROUND[-1][0], BACKGROUND[-1][1]), ("text", 0x000000)]
    layers = {kind: layout.layer(index + 1, 0) for index, (kind, _) in enumerate(order)}

    def box(kind, shape):
        shape = clip(shape, window)
        if shape is not None:
            top.shapes(layers[kind]).insert(shape)

    # outline
    frame = 2.5 * pixel
    for edge in ((x0, y0, x1, y0 + frame), (x0, y1 - frame, x1, y1), (x0, y0, x0 + frame, y1), (x1 - frame, y0, x1, y1)):
        box("outline", db.DBox(*edge))

    # cells, with the clock cells at least a few pixels wide
    mark = 6 * pixel
    for name, (master, x, y, orient) in components.items():
        if master.startswith(SKIP_MASTERS):
            continue
        size_x, size_y = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        level = levels.get(name)
        if level:
            half_x, half_y = max(size_x, mark) / 2, max(size_y, mark) / 2
            center_x, center_y = x + size_x / 2, y + size_y / 2
            box("cell_" + level, db.DBox(center_x - half_x, center_y - half_y, center_x + half_x, center_y + half_y))
        else:
            box(background_kind(master, classes), db.DBox(x, y, x + size_x, y + size_y))

    # wire centrelines
    for level, (ax, ay, bx, by) in wires:
        half = (0.6 if level in FINE_WIRES else 1.1) * pixel
        box("wire_" + level, db.DBox(min(ax, bx) - half, min(ay, by) - half, max(ax, bx) + half, max(ay, by) + half))

    # legend and title
    generator = db.TextGenerator.default_generator()
    magnification = text_height / generator.dheight()

    def text(string, x, y, scale=1.0):
        region = generator.text(string, layout.dbu, magnification * scale)
        region.move(int(round(x / layout.dbu)), int(round(y / layout.dbu)))
        top.shapes(layers["text"]).insert(region)

    text(args.title or f"{design} clock tree", view_box.left, view_box.top + 1.2 * text_height, 1.4)
    row = view_box.top - text_height
    for key, _, legend, number in shown:
        swatch = db.DBox(legend_left, row, legend_left + 2 * text_height, row + text_height)
        top.shapes(layers[key if key in layers else "cell_" + key]).insert(swatch)
        text(f"{legend}  {number}" if number else legend, legend_left + 3 * text_height, row)
        row -= 1.6 * text_height

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "CLOCKS"
    for number, (kind, color) in enumerate(order, 1):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(extent)
    view.save_image(args.out, width, height)

    # summary
    for key, _, legend, _ in shown:
        if key in legends:
            print(f"clock_image: {legend:<28} {counts.get(key, 0):5d} cells {lengths.get(key, 0.0):10.1f} um")
    print(f"clock_image: {args.out}: {len(clock_nets)} clock nets from {', '.join(clock_ports)}")


if __name__ == "__main__":
    main(sys.argv)
