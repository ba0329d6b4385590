#!/usr/bin/env python3
# ===========================================================================
# compare_abstracts.py : timing views against the timing they model
# ===========================================================================

import argparse
import bisect
import gzip
import re
import sys
from collections import defaultdict


class Unreadable(Exception):
    pass


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------
TOKEN = re.compile(r"""
    \s*(?:
      (?P<group>[A-Za-z_]\w*)\s*\((?P<group_args>[^()]*)\)\s*\{ |
      (?P<complex>[A-Za-z_]\w*)\s*\((?P<complex_args>[^()]*)\)\s*; |
      (?P<simple>[A-Za-z_]\w*)\s*:\s*(?P<value>[^;{}]*?)\s*; |
      (?P<close>\}) |
      (?P<end>$)
    )""", re.X)


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    root = {"type": "root", "name": "", "attrs": {}, "groups": []}
    stack = [root]
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Unreadable("%s: unparsed Liberty near line %d" % (path, line))
        position = match.end()
        if match.group("group"):
            group = {"type": match.group("group"), "name": match.group("group_args").strip().strip('"'),
                     "attrs": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group("complex"):
            stack[-1]["attrs"][match.group("complex")] = match.group("complex_args")
        elif match.group("simple"):
            stack[-1]["attrs"][match.group("simple")] = match.group("value").strip('"')
        elif match.group("close"):
            stack.pop()
            if not stack:
                raise Unreadable("%s: unbalanced braces" % path)
        else:
            break
    if len(stack) != 1:
        raise Unreadable("%s: file ends inside a group" % path)
    return root


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", text)]


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, x) - 1, 0), len(axis) - 2)
    x0, x1 = axis[index], axis[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (x - x0) / (x1 - x0)


def lookup(table, templates, point):
    template = templates.get(table["name"])
    if template is None:
        raise Unreadable("table template %s is not defined" % table["name"])
    attrs = dict(template["attrs"])
    attrs.update(table["attrs"])
    values = numbers(attrs["values"])
    first = numbers(attrs.get("index_1", "0"))
    if "variable_2" not in template["attrs"]:
        return interpolate(first, values, point[template["attrs"]["variable_1"]])
    second = numbers(attrs["index_2"])
    if len(values) != len(first) * len(second):
        raise Unreadable("table of %s has %d values for %d x %d" % (table["name"], len(values), len(first), len(second)))
    y = point[template["attrs"]["variable_2"]]
    rows = [interpolate(second, values[row * len(second):(row + 1) * len(second)], y) for row in range(len(first))]
    return interpolate(first, rows, point[template["attrs"]["variable_1"]])


def liberty_arcs(path, loads):
    """{(port, clock, edge): {'setup', 'hold', 'max', 'min'}} of one cell"""
    library = read_liberty(path)["groups"][0]
    templates = {group["name"]: group for group in library["groups"] if group["type"] == "lu_table_template"}
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    if len(cells) != 1:
        raise Unreadable("%s: %d cells, not one" % (path, len(cells)))
    pins = []
    for group in cells[0]["groups"]:
        if group["type"] == "pin":
            pins.append(group)
        elif group["type"] == "bus":
            pins.extend(sub for sub in group["groups"] if sub["type"] == "pin")
    arcs = defaultdict(dict)
    for pin in pins:
        for timing in (group for group in pin["groups"] if group["type"] == "timing"):
            kind = timing["attrs"].get("timing_type", "combinational")
            clock = timing["attrs"].get("related_pin", "")
            tables = {group["type"]: group for group in timing["groups"]}
            load = loads.get(pin["name"], 0.0) + float(pin["attrs"].get("capacitance", 0.0))
            point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                     "input_net_transition": 0.0, "total_output_net_capacitance": load}
            if kind in ("setup_rising", "hold_rising"):
                figure = kind.split("_")[0]
                for edge in ("rise", "fall"):
                    if edge + "_constraint" in tables:
                        arcs[(pin["name"], clock, edge)][figure] = lookup(tables[edge + "_constraint"], templates, point)
            elif kind == "rising_edge":
                figure = "min" if "sdf_cond" in timing["attrs"] else "max"
                for edge in ("rise", "fall"):
                    if "cell_" + edge in tables:
                        arcs[(pin["name"], clock, edge)][figure] = lookup(tables["cell_" + edge], templates, point)
            elif kind in ("combinational", "combinational_rise", "combinational_fall"):
                arcs[(pin["name"], clock, "through")]["max"] = None
    return arcs


# ---------------------------------------------------------------------------
# Timing reports
# ---------------------------------------------------------------------------
LINE = {
    "slice_pins": re.compile(r"^pin (\S+) (input|output) (\S+) (\S+)$"),
    "top_inputs": re.compile(r"^input (\S+) (\S+) (rise|fall) (\S+) (\S+)$"),
    "top_outputs": re.compile(r"^output (\S+) (\S+) (rise|fall) (\S+) (\S+) (\S+)$"),
}


def figure(text):
    return None if text == "none" else float(text)


def read_report(path, view, sections):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable("%s: %s" % (path, error))
    if not any(re.match(r"^view %s corner \w+ mode \w+$" % view, line) for line in lines):
        raise Unreadable("%s: no header of the %s view" % (path, view))
    if "end %s" % view not in lines:
        raise Unreadable("%s: the session did not finish" % path)
    found = {}
    current = None
    for number, line in enumerate(lines, 1):
        if line.startswith("section "):
            current = line.split()[1]
            if current not in LINE:
                raise Unreadable("%s:%d: unknown section %s" % (path, number, current))
            found[current] = []
        elif line == "end %s" % current:
            current = None
        elif current:
            match = LINE[current].match(line)
            if not match:
                raise Unreadable("%s:%d: unparsed line in %s: %s" % (path, number, current, line))
            try:
                found[current].append([figure(value) if index >= 2 and current == "slice_pins"
                                       else value for index, value in enumerate(match.groups())])
            except ValueError:
                raise Unreadable("%s:%d: unparsed figure: %s" % (path, number, line))
    if current:
        raise Unreadable("%s: section %s has no end" % (path, current))
    for section in sections:
        if not found.get(section):
            raise Unreadable("%s: section %s is missing or empty" % (path, section))
    return found


def port_group(name):
    return re.sub(r"\[\d+\]$", "", name)


def difference(first, second):
    if first is None and second is None:
        return 0.0
    if first is None or second is None:
        return float("inf")
    return first - second


def show(value):
    if value is None:
        return "none"
    if value == float("inf"):
        return "only one"
    return "%.1f" % value


# ---------------------------------------------------------------------------
# (a) top on the slice views against flat timing
# ---------------------------------------------------------------------------
def compare_slice(corner, flat_path, abstract_path, tolerance):
    flat = {row[0]: row for row in read_report(flat_path, "flat", ["slice_pins"])["slice_pins"]}
    abstract = {row[0]: row for row in read_report(abstract_path, "abstract", ["slice_pins"])["slice_pins"]}
    if set(flat) != set(abstract):
        missing = sorted(set(flat) ^ set(abstract))
        raise Unreadable("slice pins differ between %s and %s: %s" % (flat_path, abstract_path, " ".join(missing[:5])))
    groups = defaultdict(list)
    for name in flat:
        groups[port_group(name.split("/", 1)[1])].append(name)
    print("\n(a) %s: slack through the slice pins, slice views against flat, ps" % corner)
    print("%-18s %5s %9s %9s %7s %9s %9s %7s  %s" % (
        "port group", "pins", "setup abs", "flat", "max diff", "hold abs", "flat", "max diff", "worst pin"))
    over = 0
    for group in sorted(groups):
        names = groups[group]
        row = [group, len(names)]
        worst_pin, worst_diff = "", 0.0
        for column in (2, 3):
            abstract_worst = min((abstract[name][column] for name in names if abstract[name][column] is not None), default=None)
            flat_worst = min((flat[name][column] for name in names if flat[name][column] is not None), default=None)
            diffs = [(abs(difference(abstract[name][column], flat[name][column])), name) for name in names]
            largest, pin = max(diffs)
            if largest > worst_diff:
                worst_diff, worst_pin = largest, pin
            row += [show(abstract_worst), show(flat_worst), show(largest)]
        flag = "" if worst_diff <= tolerance else "  over"
        over += bool(flag)
        print("%-18s %5d %9s %9s %7s %9s %9s %7s  %s%s" % tuple(row + [worst_pin, flag]))
    return over


# ---------------------------------------------------------------------------
# (b) the top's timing views against the top's own port timing
# ---------------------------------------------------------------------------
def compare_top(corner, ports_path, liberty_path, tolerance):
    report = read_report(ports_path, "ports", ["top_inputs", "top_outputs"])
    measured = defaultdict(dict)
    loads = {}
    for name, clock, edge, setup, hold in report["top_inputs"]:
        measured[(name, clock, edge)].update(setup=figure(setup), hold=figure(hold))
    for name, clock, edge, latest, earliest, load in report["top_outputs"]:
        loads[name] = float(load)
        if clock != "none":
            measured[(name, clock, edge)].update({"max": figure(latest), "min": figure(earliest)})
    modelled = liberty_arcs(liberty_path, loads)

    groups = defaultdict(lambda: defaultdict(list))
    for key in set(measured) | set(modelled):
        name, clock, edge = key
        for kind in ("setup", "hold", "max", "min"):
            have = measured.get(key, {}).get(kind)
            model = modelled.get(key, {}).get(kind)
            if have is None and model is None:
                continue
            groups[(port_group(name), clock)][kind].append((difference(model, have), name, edge, model, have))

    print("\n(b) %s: %s against the top's own port timing, ps (view minus timing)" % (corner, liberty_path.rsplit("/", 1)[-1]))
    print("%-16s %-9s %-6s %5s %10s %10s %9s  %s" % ("port group", "clock", "figure", "arcs", "worst view", "worst own", "max diff", "worst arc"))
    over = 0
    for (group, clock) in sorted(groups):
        for kind in ("setup", "hold", "max", "min"):
            entries = groups[(group, clock)].get(kind)
            if not entries:
                continue
            pick = max if kind in ("setup", "hold", "max") else min
            models = [entry[3] for entry in entries if entry[3] is not None]
            haves = [entry[4] for entry in entries if entry[4] is not None]
            largest = max(entries, key=lambda entry: abs(entry[0]))
            flag = "" if abs(largest[0]) <= tolerance else "  over"
            over += bool(flag)
            print("%-16s %-9s %-6s %5d %10s %10s %9s  %s %s%s" % (
                group, clock, kind, len(entries), show(pick(models)) if models else "none",
                show(pick(haves)) if haves else "none", show(largest[0]), largest[1], largest[2], flag))
    return over


def main():
    parser = argparse.ArgumentParser(description="Compare the timing views of both levels with the timing they model.")
    parser.add_argument("--slice", nargs=3, action="append", default=[], metavar=("CORNER", "FLAT", "ABSTRACT"),
                        help="flat and abstract reports of one corner")
    parser.add_argument("--top", nargs=3, action="append", default=[], metavar=("CORNER", "PORTS", "LIBERTY"),
                        help="port report and timing view of the top at one corner")
    parser.add_argument("--tolerance", type=float, default=3.0, help="difference in ps that is not listed as over")
    args = parser.parse_args()
    if not args.slice or not args.top:
        print("ABSTRACT COMPARISON FAIL: both --slice and --top are needed")
        return 1
    over = 0
    try:
        for corner, flat, abstract in args.slice:
            over += compare_slice(corner, flat, abstract, args.tolerance)
        for corner, ports, liberty in args.top:
            over += compare_top(corner, ports, liberty, args.tolerance)
    except (Unreadable, KeyError) as error:
        print("ABSTRACT COMPARISON FAIL: %s" % error)
        return 1
    print("\nABSTRACT COMPARISON DONE: %d rows differ by more than %.1f ps" % (over, args.tolerance))
    return 0


if __name__ == "__main__":
    sys.exit(main())
