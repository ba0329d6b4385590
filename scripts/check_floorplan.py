#!/usr/bin/env python3
# ===========================================================================
# check_floorplan.py : placed layout against floorplan and scan rules
# ===========================================================================
"""Check a placed top-level or slice DEF against the floorplan and scan rules.

Usage:
    check_floorplan.py --def PLACED.def --config flow/orthosie/config.mk \
        --lef SLICE.lef [--lef MORE.lef ...]

The kit's technology, cell and memory LEFs are read from $FLOW_HOME. Every
failed rule prints a line starting with FAIL, and the exit code is 1.
"""

import argparse
import glob
import os
import re
import sys

SLICE_ORDER = ["u_slice0", "u_slice2", "u_slice1", "u_slice3"]
CHANNEL_MAX = 12.0
ASPECT = 2.5
ASPECT_TOLERANCE = 0.02
SLICE_UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 2.0
MACRO_KEEPOUT = 1.0
M6_PITCH = 0.064
M6_OFFSET = 0.016
M6_SPACING = 0.072
M6_FREE_TRACKS = 1500
TOP_LAYER = {"orthosie": "M7", "orthosie_slice": "M5"}
SUPPLY_ONLY = {"M8", "M9"}
CHAIN_LENGTH = {0: 1300, 1: 1300, 2: 1300, 3: 1300, 16: 1000, 17: 1000, 18: 1000, 19: 1030}
CHAIN_TOLERANCE = 0.4

EDGES = [
    (r"^(fft_|cln_|scan_|core_clk$|core_rst_n$)", "south"),
    (r"^(cube_in_|cube_clk$|cube_rst_n$)", "west"),
    (r"^(cube_out_|msk_)", "east"),
]

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def note(message):
    print("  ok " + message)


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------

def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "class": "", "outputs": set(), "inputs": set()}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                kind = "outputs" if words[1].startswith("OUTPUT") else "inputs"
                macros[name][kind].add(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return macros


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def def_sections(text):
    sections = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS)\s+\d+\s*;(.*?)^END\s+\1",
                             text, re.S | re.M):
        sections[match.group(1)] = match.group(2)
    return sections


def read_def(path):
    text = open(path).read()
    design = {"name": re.search(r"^DESIGN\s+(\S+)", text, re.M).group(1)}
    units = float(re.search(r"UNITS DISTANCE MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)",
                                               text).groups()]
    design["die"] = die
    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)",
                      text, re.M)
    row_boxes = [(float(x) / units, float(y) / units, (float(x) + int(n) * int(step)) / units)
                 for x, y, n, step in rows]
    design["rows"] = row_boxes
    sections = def_sections(text)

    components = {}
    for entry in sections.get("COMPONENTS", "").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*(\S+)",
                          entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name.replace("\\", "")] = {"master": master, "status": status,
                                                   "x": float(x) / units, "y": float(y) / units,
                                                   "orient": orient}
        else:
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if match:
                components[match.group(1).replace("\\", "")] = {"master": match.group(2), "status": "UNPLACED"}
    design["components"] = components

    pins = {}
    for entry in sections.get("PINS", "").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s*\(\s*(\S+)\s+(\S+)\s*\)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        if name and not (use and use.group(1) in ("POWER", "GROUND")):
            pins[name.group(1).replace("\\", "")] = {
                "x": float(place.group(1)) / units if place else None,
                "y": float(place.group(2)) / units if place else None,
                "layer": layer.group(1) if layer else None}
    design["pins"] = pins

    nets = {}
    routed_layers = set()
    for entry in sections.get("NETS", "").split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        head = entry.split("+")[0]
        nets[name.group(1).replace("\\", "")] = [
            (inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        routed_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry))
    design["nets"] = nets
    design["routed_layers"] = routed_layers

    straps = []
    for entry in sections.get("SPECIALNETS", "").split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        for layer, width, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW)\s+(M\d+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(\S+)\s+(\S+)[^)]*\)\s+\(\s*(\S+)\s+(\S+)",
                entry):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            straps.append((name.group(1), layer, float(width) / units, float(x0) / units, float(y0) / units,
                           float(x1) / units, float(y1) / units))
    design["straps"] = straps
    return design


def core_box(design, settings):
    """Core area from the flow settings, else from the rows.

    The rows are a poor guide where macros stand flush with the core edge
    and their halos cut every row short of it.
    """
    if "CORE_AREA" in settings:
        return tuple(float(v) for v in settings["CORE_AREA"].split())
    rows = design["rows"]
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + 0.27)


def box(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


# ---------------------------------------------------------------------------
# Top-level rules
# ---------------------------------------------------------------------------

def check_outline(design):
    x0, y0, x1, y1 = design["die"]
    ratio = (x1 - x0) / (y1 - y0)
    if abs(ratio - ASPECT) > ASPECT_TOLERANCE:
        fail(f"die is {x1 - x0:.3f} x {y1 - y0:.3f} um, aspect {ratio:.3f}, not {ASPECT}:1")
    else:
        note(f"die {x1 - x0:.3f} x {y1 - y0:.3f} um, aspect {ratio:.3f}")


def check_slices(design, macros, core):
    parts = design["components"]
    missing = [name for name in SLICE_ORDER if name not in parts]
    if missing:
        fail("slices missing: " + " ".join(missing))
        return None
    boxes = {}
    for name in SLICE_ORDER:
        part = parts[name]
        if part["status"] not in ("FIXED", "FIRM", "PLACED"):
            fail(f"{name} is not placed")
            return None
        if part["orient"] != "N":
            fail(f"{name} is in orientation {part['orient']}, not N (pins must face the strip)")
        boxes[name] = box(part, macros)

    core_top = core[3]
    for west, east in zip(SLICE_ORDER, SLICE_ORDER[1:]):
        channel = boxes[east][0] - boxes[west][2]
        if boxes[east][0] <= boxes[west][0]:
            fail(f"{east} is not east of {west}")
        elif channel > CHANNEL_MAX + 1e-6:
            fail(f"channel {west}-{east} is {channel:.3f} um, over {CHANNEL_MAX} um")
        elif channel < 0:
            fail(f"{west} and {east} overlap")
        else:
            note(f"channel {west}-{east} {channel:.3f} um")
    for name, (x0, y0, x1, y1) in boxes.items():
        if abs(y1 - core_top) > 0.01:
            fail(f"{name} top edge at {y1:.3f} um is not flush with the core top at {core_top:.3f} um")
        if abs(round(x0 / 0.048) * 0.048 - x0) > 1e-4:
            fail(f"{name} at x {x0:.3f} um puts its south pins off the 0.048 um M5 tracks")
    return boxes


def check_strip_macros(design, macros, slice_boxes, core):
    parts = design["components"]
    core_x0, core_x1 = core[0], core[2]
    strip_top = min(b[1] for b in slice_boxes.values())
    found = {"fakeram7_256x32": 0, "fakeram_256x64": 0}
    for name, part in parts.items():
        if part["master"] not in found:
            continue
        found[part["master"]] += 1
        x0, y0, x1, y1 = box(part, macros)
        if part.get("orient") != "N":
            fail(f"{name} ({part['master']}) is in orientation {part.get('orient')}, not N")
        if y1 > strip_top:
            fail(f"{name} reaches into the slice row")
        if part["master"] == "fakeram7_256x32":
            offset = (x0 + x1) / 2 - (core_x0 + core_x1) / 2
            if abs(offset) > 5.0:
                fail(f"threshold memory {name} is {offset:.1f} um off the strip's centre")
            else:
                note(f"threshold memory {name} centred ({offset:+.2f} um)")
        else:
            if abs(x1 - core_x1) > 0.06:
                fail(f"mask memory {name} is {core_x1 - x1:.3f} um short of the east core edge")
            else:
                note(f"mask memory {name} flush east")
    for master, count in found.items():
        if count != 1:
            fail(f"expected one {master} at the top, found {count}")


def check_keepouts(design, macros):
    blocks = [(name, box(part, macros)) for name, part in design["components"].items()
              if part["status"] != "UNPLACED" and macros.get(part["master"], {}).get("class") == "BLOCK"]
    intruders = 0
    for name, part in design["components"].items():
        info = macros.get(part["master"])
        if part["status"] == "UNPLACED" or info is None or info["class"] == "BLOCK":
            continue
        x0, y0, x1, y1 = box(part, macros)
        for block_name, (bx0, by0, bx1, by1) in blocks:
            if (x1 > bx0 - MACRO_KEEPOUT and x0 < bx1 + MACRO_KEEPOUT
                    and y1 > by0 - MACRO_KEEPOUT and y0 < by1 + MACRO_KEEPOUT):
                intruders += 1
                if intruders <= 5:
                    fail(f"{name} lies within {MACRO_KEEPOUT} um of {block_name}")
    if intruders == 0:
        note(f"no cell within {MACRO_KEEPOUT} um of a macro")
    elif intruders > 5:
        fail(f"{intruders} cells in all inside macro keep-outs")


def check_pins(design, slice_boxes):
    x0, y0, x1, y1 = design["die"]
    middle = (x0 + x1) / 2
    row_bottom = min(b[1] for b in slice_boxes.values())
    row_top = max(b[3] for b in slice_boxes.values())
    wrong = 0
    for name, pin in design["pins"].items():
        if pin["x"] is None:
            fail(f"pin {name} is not placed")
            wrong += 1
            continue
        side = {abs(pin["y"] - y0): "south", abs(pin["y"] - y1): "north",
                abs(pin["x"] - x0): "west", abs(pin["x"] - x1): "east"}
        edge = side[min(side)]
        wanted = next((want for pattern, want in EDGES if re.match(pattern, name)), None)
        if wanted and edge != wanted:
            fail(f"pin {name} is on the {edge} edge, not {wanted}")
            wrong += 1
        if re.match(r"^cube_(in|out)_", name) and not row_bottom <= pin["y"] <= row_top:
            fail(f"pin {name} at y {pin['y']:.2f} um is outside the slice row")
            wrong += 1
        bit = re.match(r"^(fft|cln)_data\[(\d+)\]$", name)
        if bit:
            west_half = int(bit.group(2)) < 128
            if west_half != (pin["x"] < middle):
                fail(f"pin {name} is not under the slice pair it serves")
                wrong += 1
    if wrong == 0:
        note(f"{len(design['pins'])} pins on their edges")


def check_cube_stages(design, slice_boxes):
    fences = {"u_cube_stage0": ("u_slice0", "u_slice2"), "u_cube_stage1": ("u_slice1", "u_slice3")}
    for stage, (west, east) in fences.items():
        left = slice_boxes[west][2]
        right = slice_boxes[east][0]
        members = [(name, part) for name, part in design["components"].items()
                   if re.match(re.escape(stage) + r"[./]", name)]
        if not members:
            fail(f"no instance of {stage}")
            continue
        outside = [name for name, part in members
                   if part["status"] == "UNPLACED" or not left <= part["x"] <= right]
        if outside:
            fail(f"{len(outside)} of {len(members)} {stage} cells lie outside the {west}-{east} channel,"
                 f" such as {outside[0]}")
        else:
            note(f"{len(members)} {stage} cells in the {west}-{east} channel")


def check_layers(design, settings):
    top = TOP_LAYER.get(design["name"])
    if settings.get("MAX_ROUTING_LAYER") != top:
        fail(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {top}")
    else:
        note(f"routing layers up to {top}")
    limit = int(top[1:])
    for name, pin in design["pins"].items():
        if pin["layer"] and int(pin["layer"][1:]) > limit:
            fail(f"pin {name} is on {pin['layer']}, above {top}")
    above = sorted(layer for layer in design["routed_layers"] if int(layer[1:]) > limit)
    if above:
        fail("signal wires on " + " ".join(above))
    for net, layer, *rest in design["straps"]:
        if layer in SUPPLY_ONLY and net not in ("VDD", "VSS"):
            fail(f"special net {net} uses supply-only {layer}")


def check_m6_tracks(design, slice_boxes):
    y0 = min(b[1] for b in slice_boxes.values())
    y1 = max(b[3] for b in slice_boxes.values())
    blocked = []
    for net, layer, width, sx0, sy0, sx1, sy1 in design["straps"]:
        if layer == "M6" and sy0 == sy1 and y0 <= sy0 <= y1:
            reach = width / 2 + M6_SPACING + 0.016
            blocked.append((sy0 - reach, sy0 + reach))
    tracks = 0
    free = 0
    y = M6_OFFSET + M6_PITCH * int((y0 - M6_OFFSET) / M6_PITCH + 1)
    while y < y1:
        tracks += 1
        if not any(low < y < high for low, high in blocked):
            free += 1
        y += M6_PITCH
    if free < M6_FREE_TRACKS:
        fail(f"{free} of {tracks} M6 tracks free in the slice row, fewer than {M6_FREE_TRACKS}")
    else:
        note(f"{free} of {tracks} M6 tracks free in the slice row ({len(blocked)} straps)")


# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

def check_chains(design, macros, first, last):
    by_pin = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            by_pin[(inst, pin)] = net
    net_terms = design["nets"]
    parts = design["components"]

    def driver(net):
        for inst, pin in net_terms.get(net, []):
            if inst == "PIN":
                if pin in design["pins"] and not pin.startswith(("scan_out", "cln_", "msk_", "cube_out")):
                    return ("PIN", pin)
            elif pin in macros.get(parts.get(inst, {}).get("master"), {}).get("outputs", ()):
                return (inst, pin)
        return None

    def clock_port(inst):
        net = by_pin.get((inst, "CLK"))
        for _ in range(40):
            if net is None:
                return None
            source = driver(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            cell = source[0]
            net = by_pin.get((cell, "CLK")) or by_pin.get((cell, "A"))
        return None

    def outputs_of(inst):
        master = macros.get(parts.get(inst, {}).get("master"), {})
        return [by_pin.get((inst, pin)) for pin in master.get("outputs", ())]

    # Scan inputs and the nets between flops may pass through repair
    # buffers and inverters, so both are followed.
    def scan_loads(net, end):
        found = []
        reached = False
        pending = [net]
        for _ in range(64):
            if not pending:
                break
            current = pending.pop()
            if current == end:
                reached = True
            for inst, pin in net_terms.get(current, []):
                if inst == "PIN":
                    continue
                if pin == "SI":
                    found.append(inst)
                elif re.match(r"(BUF|INV|HB)", parts.get(inst, {}).get("master", "")) and pin == "A":
                    pending.extend(n for n in outputs_of(inst) if n)
        return found, reached

    seen = set()
    for chain in range(first, last + 1):
        net = by_pin.get(("PIN", f"scan_in[{chain}]"))
        end = by_pin.get(("PIN", f"scan_out[{chain}]"))
        others = [pin for inst, pin in net_terms.get(end, []) if inst == "PIN" and pin != f"scan_out[{chain}]"]
        if others:
            fail(f"scan_out[{chain}] shares its net with {', '.join(others)}")
            continue
        members = []
        reached = False
        while net is not None:
            loads, reached = scan_loads(net, end)
            if reached or len(loads) != 1:
                break
            flop = loads[0]
            if flop in seen:
                fail(f"scan chain {chain} meets {flop} a second time")
                break
            seen.add(flop)
            members.append(flop)
            net = by_pin.get((flop, "QN"))
        if not reached:
            fail(f"scan chain {chain} does not reach scan_out[{chain}] ({len(members)} flops traced)")
            continue
        clocks = {clock_port(flop) for flop in members}
        wanted = "cube_clk" if chain == 19 else "core_clk"
        if clocks != {wanted}:
            fail(f"scan chain {chain} is clocked by {sorted(str(c) for c in clocks)}, not {wanted} alone")
        expected = CHAIN_LENGTH.get(chain)
        if expected and abs(len(members) - expected) > CHAIN_TOLERANCE * expected:
            fail(f"scan chain {chain} holds {len(members)} flops, far from the planned {expected}")
        else:
            note(f"scan chain {chain}: {len(members)} flops on {wanted}")

    plain = [name for name, part in parts.items() if re.match(r"DFFHQN", part["master"])]
    if plain:
        fail(f"{len(plain)} flops were not swapped to scan flops, such as {plain[0]}")
    loose = [name for name, part in parts.items()
             if part["master"].startswith("SDF") and name not in seen]
    if loose and first == 16:
        fail(f"{len(loose)} scan flops are in no chain, such as {loose[0]}")


# ---------------------------------------------------------------------------
# Slice rules
# ---------------------------------------------------------------------------

def check_slice(design, macros):
    used = 0.0
    for name, part in design["components"].items():
        info = macros.get(part["master"])
        if info is None or part["status"] == "UNPLACED":
            continue
        width, height = info["size"]
        if info["class"] == "BLOCK" or not re.match(r"(FILLER|DECAP)", part["master"]):
            used += width * height
    rows = design["rows"]
    x0, x1 = min(r[0] for r in rows), max(r[2] for r in rows)
    y0, y1 = min(r[1] for r in rows), max(r[1] for r in rows) + 0.27
    utilization = 100.0 * used / ((x1 - x0) * (y1 - y0))
    if abs(utilization - SLICE_UTILIZATION) > UTILIZATION_TOLERANCE:
        fail(f"slice utilization {utilization:.1f}% is not {SLICE_UTILIZATION} +- {UTILIZATION_TOLERANCE}%")
    else:
        note(f"slice utilization {utilization:.1f}%")
    for name, part in design["components"].items():
        if macros.get(part["master"], {}).get("class") == "BLOCK" and part["status"] == "UNPLACED":
            fail(f"memory {name} is not placed")
    for name, pin in design["pins"].items():
        if pin["y"] is not None and abs(pin["y"] - design["die"][1]) > 1.0:
            fail(f"slice pin {name} is not on the south edge")


# State macros stand along the north edge and reference macros in the
# southern corners. West to east each group is mirrored, plain, mirrored,
# plain (FN N FN N), so that the pins of each lane's pair face each other.
SLICE_MACRO_ROWS = {"fakeram_256x128": "north", "fakeram7_256x32": "south"}
SLICE_MACRO_ORIENTS = ["FN", "N", "FN", "N"]


def check_slice_macros(design, macros, core):
    core_x0, core_y0, core_x1, core_y1 = core
    middle = (core_x0 + core_x1) / 2
    for master, edge in SLICE_MACRO_ROWS.items():
        parts = sorted((part["x"], name, part) for name, part in design["components"].items()
                       if part["master"] == master and part["status"] != "UNPLACED")
        if len(parts) != 4:
            fail(f"expected four {master} in the slice, found {len(parts)}")
            continue
        boxes = [box(part, macros) for _, _, part in parts]
        names = [name for _, name, _ in parts]
        orients = [part["orient"] for _, _, part in parts]
        wrong = 0
        if orients != SLICE_MACRO_ORIENTS:
            fail(f"{master} orientations west to east are {' '.join(orients)}, not {' '.join(SLICE_MACRO_ORIENTS)}")
            wrong += 1
        for name, (x0, y0, x1, y1) in zip(names, boxes):
            if edge == "north" and core_y1 - y1 > 0.27:
                fail(f"{name} top edge at {y1:.3f} um is more than a row below the core top at {core_y1:.3f} um")
                wrong += 1
            if edge == "south" and y0 - core_y0 > 0.27:
                fail(f"{name} bottom edge at {y0:.3f} um is more than a row above the core bottom at {core_y0:.3f} um")
                wrong += 1
        if abs(boxes[0][0] - core_x0) > 0.01 or abs(boxes[3][2] - core_x1) > 0.01:
            fail(f"outer {master} are not flush with the west and east core edges")
            wrong += 1
        if edge == "north" and (abs(boxes[1][2] - middle) > 0.06 or abs(boxes[2][0] - middle) > 0.06):
            fail(f"inner {master} do not stand back to back at the centre ({middle:.3f} um)")
            wrong += 1
        if edge == "south" and not boxes[1][2] < middle < boxes[2][0]:
            fail(f"{master} pairs do not stay in their own half of the slice")
            wrong += 1
        if wrong == 0:
            note(f"four {master} along the {edge} edge, " + " ".join(orients))


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef")))
    lefs += [os.path.join(platform, name + ".lef")
             for name in ("fakeram7_256x32", "fakeram_256x64", "fakeram_256x128")]
    macros = read_lef(lefs + args.lef)
    settings = read_config(args.config)
    design = read_def(args.def_file)
    print(f"{design['name']}: {len(design['components'])} instances, {len(design['pins'])} pins")

    check_layers(design, settings)
    if design["name"] == "orthosie_slice":
        check_slice(design, macros)
        check_slice_macros(design, macros, core_box(design, settings))
        check_keepouts(design, macros)
        check_chains(design, macros, 0, 3)
    else:
        check_outline(design)
        core = core_box(design, settings)
        slice_boxes = check_slices(design, macros, core)
        if slice_boxes:
            check_strip_macros(design, macros, slice_boxes, core)
            check_pins(design, slice_boxes)
            check_cube_stages(design, slice_boxes)
            check_m6_tracks(design, slice_boxes)
        check_keepouts(design, macros)
        check_chains(design, macros, 16, 19)

    if failures:
        print(f"{len(failures)} rule(s) failed")
        return 1
    print("floorplan and scan rules met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
