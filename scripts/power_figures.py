#!/usr/bin/env python3
# ===========================================================================
# power_figures.py : full-load, short-range and idle power figures
# ===========================================================================

import argparse
import gzip
import os
import re
import shlex
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"

# Run, window figures and target against full load
WORKLOADS = [
    ("full load", "workload", "full_load_start_ns", "full_load_end_ns", None),
    ("short range", "short_range", "short_range_start_ns", "short_range_end_ns", 0.58),
    ("idle", "idle", "idle_start_ns", "idle_end_ns", 0.15),
]
STIMULUS = {
    "workload": "back-to-back 512-bin chirps, 16 channels, interference",
    "short_range": "the same stream, slices 0 and 1 enabled",
    "idle": "gap after the last read-out, clocks running, no beats",
}

SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
CUBE_STAGES = ("u_cube_stage0", "u_cube_stage1")
CUBE_PORTS = ("cube_clk", "cube_rst_n", "cube_in_valid", "cube_in_data")
CUBE_OUTPUTS = ("cube_out_valid", "cube_out_data")

VT_FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
LIBERTY_FAMILIES = [
    "AO_{vt}_TT_nldm_211120.lib.gz",
    "INVBUF_{vt}_TT_nldm_220122.lib.gz",
    "OA_{vt}_TT_nldm_211120.lib.gz",
    "SEQ_{vt}_TT_nldm_220123.lib",
    "SIMPLE_{vt}_TT_nldm_211120.lib.gz",
]
CELL_MODELS = ["AO_RVT_TT_201020", "INVBUF_RVT_TT_201020", "OA_RVT_TT_201020",
               "SEQ_RVT_TT_220101", "SIMPLE_RVT_TT_201020"]

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class PowerError(Exception):
    pass


def fail(message):
    raise PowerError(message)


def need_file(path, what):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{what} missing or empty: {path}")
    return path


def plain(name):
    """Name without Verilog or SAIF escapes."""
    return name.replace("\\", "").strip()


# ===========================================================================
# Netlists
# ===========================================================================

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # bit name -> direction
        self.instances = {}      # name -> (cell, {pin: net or None})
        self.aliases = []        # (net, net) of assign statements
        self.buses = set()       # wires declared with a range


IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
NET_REFERENCE = re.compile(rf"^\s*({IDENTIFIER})\s*(\[\s*\d+\s*\])?\s*$")
CONSTANT = re.compile(r"^\s*\d*'[bhd][0-9a-fA-FxXzZ_]+\s*$")
RANGE = re.compile(r"^\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*")


def net_name(text):
    """Net of a pin connection, None for a constant or an open pin."""
    if text.strip() == "" or CONSTANT.match(text):
        return None
    match = NET_REFERENCE.match(text)
    if not match:
        fail(f"unparsed connection '{text.strip()}'")
    name = plain(match.group(1))
    if match.group(2):
        name += "[" + match.group(2).strip("[] ") + "]"
    return name


def bus_bits(pin, text, module, where):
    """Bit pins of a macro or block pin, from a single net or a
    concatenation whose first element is the highest bit."""
    text = text.strip()
    if not text.startswith("{"):
        net = net_name(text)
        if net in module.buses or net in {port.split("[")[0] for port in module.ports if "[" in port}:
            fail(f"{where}: pin {pin} takes the whole bus {net}")
        return {pin: net}
    if not text.endswith("}"):
        fail(f"{where}: unparsed concatenation of pin {pin}")
    elements = text[1:-1].split(",")
    width = len(elements)
    return {f"{pin}[{width - 1 - index}]": net_name(element)
            for index, element in enumerate(elements)}


def split_connections(text, where):
    """Pin connections of an instance, '.PIN(expr)' separated by commas."""
    connections = {}
    position = 0
    while position < len(text):
        match = re.compile(r"\s*,?\s*\.(\w+)\s*\(").match(text, position)
        if not match:
            rest = text[position:].strip().strip(",").strip()
            if rest:
                fail(f"unparsed connection list of {where}: '{rest[:60]}'")
            break
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                fail(f"unbalanced connection of {where}")
            if text[index] == "(":
                depth += 1
            elif text[index] == ")":
                depth -= 1
            index += 1
        connections[match.group(1)] = text[match.end():index - 1]
        position = index
    return connections


def read_netlist(path):
    """Modules of a structural netlist, as written by the layout tools."""
    text = need_file(path, "netlist").read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    module = None
    for statement in text.split(";"):
        words = statement.strip()
        if not words:
            continue
        if words.startswith("endmodule"):
            module = None
            words = words[len("endmodule"):].strip()
            if not words:
                continue
        keyword = words.split(None, 1)[0]
        if keyword == "module":
            name = words.split(None, 2)[1].split("(")[0]
            module = Module(name)
            modules[name] = module
            continue
        if module is None:
            fail(f"{path}: statement outside a module: '{words[:60]}'")
        if keyword in ("input", "output", "inout"):
            body = words[len(keyword):].strip()
            body = re.sub(r"^(wire|reg)\s+", "", body)
            bits = None
            match = RANGE.match(body)
            if match:
                high, low = int(match.group(1)), int(match.group(2))
                bits = range(min(high, low), max(high, low) + 1)
                body = body[match.end():]
            for name in body.split(","):
                name = plain(name)
                if bits is None:
                    module.ports[name] = keyword
                else:
                    for bit in bits:
                        module.ports[f"{name}[{bit}]"] = keyword
            continue
        if keyword in ("wire", "reg", "supply0", "supply1", "tri"):
            body = words[len(keyword):].strip()
            if RANGE.match(body):
                module.buses.update(plain(name) for name in body[RANGE.match(body).end():].split(","))
            continue
        if keyword == "assign":
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", words, re.S)
            if not match:
                fail(f"{path}: unparsed assign '{words[:60]}'")
            left, right = net_name(match.group(1)), net_name(match.group(2))
            if left and right:
                module.aliases.append((left, right))
            continue
        match = re.match(rf"({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)\s*$", words, re.S)
        if not match:
            fail(f"{path}: unparsed statement '{words[:80]}'")
        cell, instance, body = match.group(1), plain(match.group(2)), match.group(3)
        connections = split_connections(body, instance)
        if STANDARD_CELL.search(cell):
            pins = {pin: net_name(expr) for pin, expr in connections.items()}
        else:
            pins = {}
            for pin, expr in connections.items():
                pins.update(bus_bits(pin, expr, module, instance))
        module.instances[instance] = (cell, pins)
    return modules


# ===========================================================================
# Liberty
# ===========================================================================

class CellKind:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.clock_pins = set()
        self.sequential = False
        self.clock_gate = False
        self.buffer = False


def read_liberty(paths):
    """Pin directions and the kind of each standard cell."""
    kinds = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(need_file(path, "Liberty file"), "rt") as handle:
            cell = None
            pin = None
            depth = 0
            cell_depth = pin_depth = -1
            functions = {}
            for line in handle:
                stripped = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", stripped)
                if match:
                    cell = CellKind(match.group(1))
                    kinds[cell.name] = cell
                    cell_depth = depth
                    functions = {}
                match = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", stripped)
                if match and cell is not None:
                    pin = match.group(1)
                    pin_depth = depth
                if cell is not None:
                    if re.match(r"(ff|latch|statetable)\s*\(", stripped):
                        cell.sequential = True
                    if re.match(r"clock_gating_integrated_cell\s*:", stripped):
                        cell.clock_gate = True
                        cell.sequential = True
                    if pin is not None:
                        match = re.match(r"direction\s*:\s*\"?(\w+)\"?", stripped)
                        if match:
                            cell.directions[pin] = match.group(1)
                        if re.match(r"clock\s*:\s*\"?true", stripped):
                            cell.clock_pins.add(pin)
                        match = re.match(r"function\s*:\s*\"(.*)\"", stripped)
                        if match:
                            functions[pin] = match.group(1).replace(" ", "")
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    inputs = [p for p, d in cell.directions.items() if d == "input"]
                    outputs = [p for p, d in cell.directions.items() if d == "output"]
                    if (not cell.sequential and len(inputs) == 1 and len(outputs) == 1
                            and functions.get(outputs[0], "").strip("()!") == inputs[0]):
                        cell.buffer = True
                    cell = None
    return kinds


# ===========================================================================
# Clock gating and clock domains
# ===========================================================================

class Connectivity:
    def __init__(self, module, kinds):
        self.module = module
        self.kinds = kinds
        self.drivers = {}
        self.loads = {}
        alias = {}
        for left, right in module.aliases:
            alias[left] = right
        self.alias = alias
        for instance, (cell, pins) in module.instances.items():
            kind = kinds.get(cell)
            for pin, net in pins.items():
                if net is None:
                    continue
                net = self.resolve(net)
                direction = kind.directions.get(pin) if kind else None
                if direction == "output":
                    self.drivers[net] = (instance, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((instance, pin))
        for port, direction in module.ports.items():
            if direction == "input":
                self.drivers[self.resolve(port)] = (None, port)
            else:
                self.loads.setdefault(self.resolve(port), []).append((None, port))

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def kind(self, instance):
        return self.kinds.get(self.module.instances[instance][0])

    def pins(self, instance):
        return self.module.instances[instance][1]

    def flops(self):
        for instance, (cell, _) in self.module.instances.items():
            kind = self.kinds.get(cell)
            if kind and kind.sequential and not kind.clock_gate:
                yield instance

    def clock_source(self, instance):
        """Cell and pin that drive a flop's clock, through buffers and inverters."""
        kind = self.kind(instance)
        clock_pins = [pin for pin in kind.clock_pins if self.pins(instance).get(pin)]
        if not clock_pins:
            return None
        net = self.resolve(self.pins(instance)[clock_pins[0]])
        for _ in range(200):
            driver = self.drivers.get(net)
            if driver is None or driver[0] is None:
                return driver
            source = self.kind(driver[0])
            if source is None or not source.buffer:
                return driver
            inputs = [p for p, d in source.directions.items() if d == "input"]
            net = self.resolve(self.pins(driver[0])[inputs[0]])
        return None

    def gated(self, instance):
        source = self.clock_source(instance)
        if source is None or source[0] is None:
            return False
        kind = self.kind(source[0])
        return bool(kind and kind.clock_gate and source[1] == "GCLK")

    def cube_domain(self):
        """Cells of the cube domain: its clock tree, its registers and the
        logic that only its ports and registers reach."""
        cube = set()
        start = [self.resolve(port) for port in self.module.ports
                 if port.split("[")[0] in CUBE_PORTS]
        pending = list(start)
        seen = set(pending)
        while pending:
            net = pending.pop()
            for instance, _ in self.loads.get(net, []):
                if instance is None or instance in cube:
                    continue
                kind = self.kind(instance)
                if kind is None:
                    continue
                cube.add(instance)
                for pin, out in self.pins(instance).items():
                    if out and kind.directions.get(pin) == "output":
                        out = self.resolve(out)
                        if out not in seen:
                            seen.add(out)
                            pending.append(out)
        pending = [self.resolve(port) for port in self.module.ports
                   if port.split("[")[0] in CUBE_OUTPUTS]
        while pending:
            driver = self.drivers.get(pending.pop())
            if driver is None or driver[0] is None or driver[0] in cube:
                continue
            kind = self.kind(driver[0])
            if kind is None:
                continue
            cube.add(driver[0])
            if not kind.sequential:
                for pin, net in self.pins(driver[0]).items():
                    if net and kind.directions.get(pin) == "input":
                        pending.append(self.resolve(net))
        return cube


# ===========================================================================
# Simulation and activity
# ===========================================================================

def read_figures(log):
    figures = {}
    passed = False
    for line in need_file(log, "simulation log").read_text(errors="replace").splitlines():
        if line.startswith("FIGURE "):
            words = line.split()
            if len(words) != 3:
                fail(f"{log}: unparsed figure line '{line}'")
            try:
                figures[words[1]] = float(words[2])
            except ValueError:
                fail(f"{log}: unparsed figure line '{line}'")
        if line.strip() == "BENCH PASS":
            passed = True
    if not passed:
        fail(f"{log}: the gate-level run did not pass")
    return figures


def window_of(log, start_name, end_name):
    figures = read_figures(log)
    for name in (start_name, end_name):
        if name not in figures:
            fail(f"{log}: figure {name} not printed")
    start, end = figures[start_name], figures[end_name]
    if not end > start:
        fail(f"{log}: window {start_name} {start} to {end_name} {end} is empty")
    return start, end


SAIF_NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")


def read_activity(path):
    """Net activity by scope, from a SAIF file with one net to a line."""
    scopes = {}
    stack = []
    duration = None
    timescale = None
    in_net = False
    header = re.compile(r'^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|DIVIDER|VENDOR|VERSION|DATE)\b')
    for number, line in enumerate(need_file(path, "activity file").read_text().splitlines(), 1):
        line = line.strip()
        if not line or header.match(line):
            continue
        match = re.match(r"^\(TIMESCALE (\d+) (\w+)\)$", line)
        if match:
            timescale = {"ps": 1e-12, "ns": 1e-9, "fs": 1e-15}[match.group(2)] * int(match.group(1))
            continue
        match = re.match(r"^\(DURATION (\d+)\)$", line)
        if match:
            duration = int(match.group(1))
            continue
        match = re.match(r"^\(INSTANCE (\S+)$", line)
        if match:
            stack.append(plain(match.group(1)))
            scopes.setdefault("/".join(stack), {})
            continue
        if line == "(NET":
            in_net = True
            continue
        match = SAIF_NET.match(line)
        if match and in_net:
            scopes["/".join(stack)][plain(match.group(1))] = tuple(int(v) for v in match.groups()[1:])
            continue
        if line == ")":
            if in_net:
                in_net = False
            elif stack:
                stack.pop()
            continue
        fail(f"{path}:{number}: unparsed line '{line[:80]}'")
    if not duration or timescale is None:
        fail(f"{path}: no duration or time scale")
    return scopes, duration * timescale


def saif_name(name):
    """Name as the timer's activity reader matches it, which is unescaped.
    A divider or a parenthesis in a name would end it early."""
    if re.search(r"[/()\s]", name):
        fail(f"name '{name}' cannot be written to an activity file")
    return name


def write_level_activity(path, module, kinds, nets, duration_s):
    """Activity of every connected pin of one level, macros and blocks
    included, as pin entries of its instances, which the timer reads."""
    annotated = missing = 0
    written = 0
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")',
             "(TIMESCALE 1 ps)", f"(DURATION {round(duration_s * 1e12)})",
             "(INSTANCE level"]
    port_lines = []
    for port in module.ports:
        if port in nets:
            port_lines.append("(%s (T0 %d) (T1 %d) (TX %d) (TC %d))" % ((saif_name(port),) + nets[port]))
        else:
            missing += 1
    if port_lines:
        lines += ["(NET"] + port_lines + [")"]
    written += len(port_lines)
    for instance, (cell, pins) in module.instances.items():
        if STANDARD_CELL.search(cell) and cell not in kinds:
            fail(f"{instance}: cell {cell} has no typical Liberty view")
        entries = []
        for pin, net in pins.items():
            if net is None:
                continue
            activity = nets.get(net)
            if activity is None:
                missing += 1
                continue
            annotated += 1
            entries.append("(%s (T0 %d) (T1 %d) (TX %d) (TC %d))" % ((pin,) + activity))
        written += len(entries)
        if entries:
            lines += [f"(INSTANCE {saif_name(instance)}", "(NET"] + entries + [")", ")"]
    lines += [")", ")"]
    Path(path).write_text("\n".join(lines) + "\n")
    return annotated, missing, written


# ===========================================================================
# Power reports
# ===========================================================================

POWER_LINE = re.compile(r"^\s*([-+\d.eE]+)\s+([-+\d.eE]+)\s+([-+\d.eE]+)\s+([-+\d.eE]+)\s+(\S+)\s*$")


GROUP_LINE = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+([-+\d.eE]+)\s+"
                        r"([-+\d.eE]+)\s+([-+\d.eE]+)\s+([-+\d.eE]+)\s+[\d.]+%\s*$")


def read_group_report(path):
    """Total power in watts of each group of the timer's summary."""
    groups = {}
    for line in need_file(path, "power summary").read_text().splitlines():
        match = GROUP_LINE.match(line.strip())
        if match:
            groups[match.group(1)] = float(match.group(5))
    missing = {"Sequential", "Combinational", "Clock", "Macro", "Total"} - set(groups)
    if missing:
        fail(f"{path}: no line for {', '.join(sorted(missing))}")
    return groups


def read_annotation(path):
    """Pins that the timer took from the activity file, and pins left over."""
    text = need_file(path, "annotation report").read_text()
    counts = {}
    for key in ("saif", "unannotated"):
        match = re.search(rf"^{key}\s+(\d+)\s*$", text, re.M)
        counts[key] = int(match.group(1)) if match else 0
    if counts["saif"] == 0:
        fail(f"{path}: no pin annotated from the activity file")
    return counts["saif"], counts["unannotated"]


def read_macro_allowance(path):
    """Power in mW that the sign-off limits add to each macro, by cell."""
    with open(need_file(path, "sign-off limits"), "rb") as handle:
        limits = tomllib.load(handle)
    allowance = limits.get("power", {}).get("macro_mw")
    if not allowance:
        fail(f"{path}: no [power.macro_mw] table")
    return {cell: float(value) for cell, value in allowance.items()}


def read_power_report(path):
    """Total power in watts of each instance of a per-instance report."""
    power = {}
    body = False
    for line in need_file(path, "power report").read_text().splitlines():
        if not line.strip():
            continue
        if line.lstrip().startswith("---"):
            body = True
            continue
        if not body:
            if re.match(r"^\s*(Internal|Power)\b", line):
                continue
            fail(f"{path}: unparsed line '{line[:80]}'")
        match = POWER_LINE.match(line)
        if not match:
            fail(f"{path}: unparsed line '{line[:80]}'")
        power[plain(match.group(5))] = float(match.group(4))
    if not power:
        fail(f"{path}: no instance reported")
    return power


def clean_sdc(source, target):
    """Copy of an SDC whose driving cells name no library, so that the
    typical views resolve them."""
    text = need_file(source, "constraints").read_text()
    target.write_text(re.sub(r"-library\s+\S+\s+", "", text))
    return target


def run_timer(script, environment, log):
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)]
    with open(log, "w") as handle:
        result = subprocess.run(command, env={**os.environ, **environment},
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"timer failed, see {log}")


# ===========================================================================
# Main
# ===========================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    for level in ("slice", "top"):
        parser.add_argument(f"--{level}-netlist", type=Path, help="routed netlist")
        parser.add_argument(f"--{level}-spef", type=Path, help="parasitics of the routed netlist")
        parser.add_argument(f"--{level}-def", type=Path, help="placed layout, when no routed one exists")
        parser.add_argument(f"--{level}-sdc", required=True, type=Path)
    parser.add_argument("--slice-lef", required=True, type=Path)
    parser.add_argument("--slice-liberty", required=True, type=Path, help="typical timing view")
    for level in ("slice", "top"):
        parser.add_argument(f"--{level}-limits", required=True, type=Path,
                            help="sign-off limits, for the power added to each macro")
    parser.add_argument("--simulate", required=True,
                        help="simulator command, with {files} {cells} {run} {cache}")
    parser.add_argument("--activity", required=True,
                        help="simulator options of the activity run, with {saif} {start_ps} {end_ns}")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--reuse", action="store_true",
                        help="keep simulation results that already exist")
    args = parser.parse_args()
    try:
        report(args)
    except PowerError as error:
        print(f"power figures: FAIL: {error}", file=sys.stderr)
        return 1
    return 0


def report(args):
    out = args.out.resolve()
    for folder in ("netlist", "runs", "activity", "timer"):
        (out / folder).mkdir(parents=True, exist_ok=True)

    # ---------------------------------------------------------------------
    # Netlists of both levels
    # ---------------------------------------------------------------------
    lefs = [PLATFORM / "lef" / "asap7_tech_1x_201209.lef"]
    lefs += [PLATFORM / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in VT_FLAVOURS]
    lefs += [PLATFORM / "lef" / f"{macro}.lef"
             for macro in ("fakeram_256x128", "fakeram7_256x32", "fakeram_256x64")]
    lefs.append(need_file(args.slice_lef, "slice abstract"))

    netlists = {}
    for level in ("slice", "top"):
        netlist, layout = getattr(args, f"{level}_netlist"), getattr(args, f"{level}_def")
        if netlist is not None:
            netlists[level] = need_file(netlist, f"{level} netlist")
            continue
        if layout is None:
            fail(f"neither a netlist nor a DEF of the {level} was given")
        netlists[level] = out / "netlist" / f"{level}.v"
        run_timer(ROOT / "scripts" / "def_netlist.tcl",
                  {"POWER_LEFS": " ".join(map(str, lefs)),
                   "POWER_DEF": str(need_file(layout, f"{level} DEF")),
                   "POWER_VERILOG": str(netlists[level])},
                  out / "netlist" / f"{level}_def.log")
    top_netlist, slice_netlist = netlists["top"], netlists["slice"]

    top_modules = read_netlist(top_netlist)
    slice_modules = read_netlist(slice_netlist)
    if "orthosie" not in top_modules or "orthosie_slice" not in slice_modules:
        fail("the netlists do not hold orthosie and orthosie_slice")
    top = top_modules["orthosie"]
    slice_module = slice_modules["orthosie_slice"]

    used = {cell for module in (top, slice_module) for cell, _ in module.instances.values()
            if STANDARD_CELL.search(cell)}
    flavours = sorted({STANDARD_CELL.search(cell).group(1) for cell in used})
    libraries = [PLATFORM / "lib" / "NLDM" / f"asap7sc7p5t_{family.format(vt=VT_FLAVOURS[vt])}"
                 for vt in flavours for family in LIBERTY_FAMILIES]
    kinds = read_liberty(libraries)
    unknown = sorted(cell for cell in used if cell not in kinds)
    if unknown:
        fail(f"cells without a typical Liberty view: {', '.join(unknown[:5])}")

    # Kit cell models, one copy for each threshold flavour in use. Every model
    # file of the kit defines the same primitives, which the simulator
    # refuses twice, so each is kept once.
    text_by_file = [(PLATFORM / "verilog" / "stdcell" / f"asap7sc7p5t_{name}.v").read_text()
                    for name in CELL_MODELS]
    primitives = {}
    modules = []
    for text in text_by_file:
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        modules += [m.group(0) for m in re.finditer(r"^module\s+\w+.*?^endmodule", text, re.S | re.M)]
    models = ["`timescale 1ns/1ps"] + list(primitives.values())
    for vt in flavours:
        models += [re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", m) for m in modules]
    cells = out / "netlist" / "cells.v"
    cells.write_text("\n".join(models) + "\n")

    files = out / "netlist" / "files.f"
    sources = [top_netlist, slice_netlist] + [ROOT / "tb" / "models" / f"{macro}.v" for macro in
                                              ("fakeram_256x128", "fakeram7_256x32", "fakeram_256x64")]
    sources.append(ROOT / "tb" / "orthosie_tb.sv")
    files.write_text("".join(f"{path}\n" for path in sources))

    # ---------------------------------------------------------------------
    # Gate-level runs: the whole run for its window, then the window alone
    # ---------------------------------------------------------------------
    def simulate(workload):
        _, run, start_name, end_name, _ = workload
        fields = {"files": files, "cells": cells, "run": run, "cache": out / "cache"}
        log = out / "runs" / f"{run}.log"
        if not (args.reuse and log.is_file()):
            log.unlink(missing_ok=True)
            command = args.simulate.format(**fields)
            with open(log, "w") as handle:
                subprocess.run(shlex.split(command), cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
        start, end = window_of(log, start_name, end_name)
        saif = out / "activity" / f"{run}.saif"
        activity_log = out / "runs" / f"{run}_activity.log"
        if not (args.reuse and saif.is_file()):
            saif.unlink(missing_ok=True)
            fields.update(saif=saif, start_ps=round(start * 1000), end_ns=f"{end:.1f}")
            command = args.simulate.format(**fields) + " " + args.activity.format(**fields)
            with open(activity_log, "w") as handle:
                subprocess.run(shlex.split(command), cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
        # The idle window ends with the run, so the testbench may stop first
        text = need_file(activity_log, "activity log").read_text(errors="replace")
        if "power window end" not in text and "BENCH PASS" not in text:
            fail(f"{activity_log}: the activity run did not reach the end of its window")
        return start, end

    with ThreadPoolExecutor(max_workers=max(1, args.threads // 3)) as pool:
        windows = dict(zip((w[1] for w in WORKLOADS), pool.map(simulate, WORKLOADS)))

    # ---------------------------------------------------------------------
    # Activity of each level, from the window alone
    # ---------------------------------------------------------------------
    top_jobs = []
    slice_jobs = []
    coverage = {}
    expected = {}
    for _, run, _, _, _ in WORKLOADS:
        start, end = windows[run]
        scopes, duration = read_activity(out / "activity" / f"{run}.saif")
        if abs(duration - (end - start) * 1e-9) > 1e-9:
            fail(f"activity of {run} spans {duration * 1e9:.1f} ns, not the window of "
                 f"{end - start:.1f} ns")
        levels = [("top", top, "orthosie_tb/dut")]
        levels += [(name, slice_module, f"orthosie_tb/dut/{name}") for name in SLICES]
        for level, module, scope in levels:
            if scope not in scopes:
                fail(f"activity of {run} has no scope {scope}")
            saif = out / "activity" / f"{run}_{level}.saif"
            annotated, missing, written = write_level_activity(saif, module, kinds, scopes[scope], duration)
            expected[(run, level)] = written
            share = annotated / max(1, annotated + missing)
            coverage[(run, level)] = share
            if share < 0.95:
                fail(f"activity of {run} covers {100 * share:.1f}% of the pins of {level}")
            job = f"{saif} level {out / 'timer' / f'{run}_{level}.rpt'}"
            (top_jobs if level == "top" else slice_jobs).append(job)

    # ---------------------------------------------------------------------
    # Timer sessions, one for each level
    # ---------------------------------------------------------------------
    def session(task):
        level, part, jobs = task
        if level == "top":
            libs = libraries + [PLATFORM / "lib" / "NLDM" / f"{m}.lib"
                                for m in ("fakeram7_256x32", "fakeram_256x64")]
            libs.append(need_file(args.slice_liberty, "slice timing view"))
            environment = {"POWER_SDC": str(clean_sdc(args.top_sdc, out / "timer" / "top.sdc")),
                           "POWER_TOP": "orthosie"}
        else:
            libs = libraries + [PLATFORM / "lib" / "NLDM" / f"{m}.lib"
                                for m in ("fakeram_256x128", "fakeram7_256x32")]
            environment = {"POWER_SDC": str(clean_sdc(args.slice_sdc, out / "timer" / "slice.sdc")),
                           "POWER_TOP": "orthosie_slice"}
        spef = getattr(args, f"{level}_spef")
        if getattr(args, f"{level}_netlist") is not None:
            environment["POWER_NETLIST"] = str(netlists[level])
        else:
            environment["POWER_DEF"] = str(getattr(args, f"{level}_def"))
        if spef is not None:
            environment["POWER_SPEF"] = str(need_file(spef, "parasitics"))
        else:
            environment["POWER_RC"] = str(PLATFORM / "setRC.tcl")
        (out / "timer" / f"{part}.jobs").write_text("\n".join(jobs) + "\n")
        environment.update(POWER_LEFS=" ".join(map(str, lefs)), POWER_LIBS=" ".join(map(str, libs)),
                           POWER_JOBS=str(out / "timer" / f"{part}.jobs"))
        run_timer(ROOT / "scripts" / "power_report.tcl", environment, out / "timer" / f"{part}.log")

    # The slice reports take longest, so they are shared among the threads
    # left beside the top.
    sessions = max(1, args.threads - 1)
    tasks = [("top", "top", top_jobs)]
    tasks += [("slice", f"slice{index}", slice_jobs[index::sessions]) for index in range(sessions)]
    with ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
        list(pool.map(session, [task for task in tasks if task[2]]))

    # The timer's own count decides the coverage, because a pin that it
    # cannot match to the activity file falls back to a default activity.
    for (run, level), count in expected.items():
        taken, left = read_annotation(out / "timer" / f"{run}_{level}.rpt.annotation")
        if taken != count:
            fail(f"{run}: the timer took {taken} of the {count} pin activities written for {level}")
        coverage[(run, level)] = min(coverage[(run, level)], taken / (taken + left))
        if coverage[(run, level)] < 0.95:
            fail(f"{run}: the timer has activity for {100 * coverage[(run, level)]:.1f}% of the pins of {level}")

    # ---------------------------------------------------------------------
    # Sums over the core domain
    # ---------------------------------------------------------------------
    top_links = Connectivity(top, kinds)
    cube = top_links.cube_domain()
    traced = len(cube)
    # Buffers that placement names after a pass-through stage (its scan
    # enable) are driven from the core side but still belong to it.
    cube |= {i for i, (cell, _) in top.instances.items()
             if i.startswith(CUBE_STAGES) and STANDARD_CELL.search(cell)}
    top_core = [i for i, (cell, _) in top.instances.items()
                if STANDARD_CELL.search(cell) and i not in cube]
    slice_core = [i for i, (cell, _) in slice_module.instances.items() if STANDARD_CELL.search(cell)]

    top_cube = sorted(cube)
    top_macros = [i for i, (cell, _) in top.instances.items()
                  if not STANDARD_CELL.search(cell) and cell != "orthosie_slice"]
    slice_macros = [i for i, (cell, _) in slice_module.instances.items() if not STANDARD_CELL.search(cell)]

    figures = {}
    shares = {}
    parts = {}
    groups = {}
    for _, run, _, _, _ in WORKLOADS:
        total = 0.0
        for level in ["top"] + SLICES:
            power = read_power_report(out / "timer" / f"{run}_{level}.rpt")
            if level == "top":
                sets = {"core": top_core, "cube": top_cube, "macros": top_macros}
            else:
                sets = {"core": slice_core, "cube": [], "macros": slice_macros}
            for part, names in sets.items():
                absent = [name for name in names if name not in power]
                if absent:
                    fail(f"{run}: {len(absent)} cells of {level} missing from the report, first {absent[0]}")
                parts[(run, level, part)] = sum(power[name] for name in names) * 1e3
            shares[(run, level)] = parts[(run, level, "core")]
            total += shares[(run, level)]
            summary = read_group_report(out / "timer" / f"{run}_{level}.rpt.groups")
            groups[(run, level)] = {name: value * 1e3 for name, value in summary.items()}
        if total <= 0.0:
            fail(f"{run}: core power is zero")
        figures[run] = total

    for (run, level), summary in groups.items():
        cells = parts[(run, level, "core")] + parts[(run, level, "cube")]
        grouped = summary["Sequential"] + summary["Combinational"] + summary["Clock"]
        if abs(cells - grouped) > 0.01 * max(grouped, 1e-3):
            fail(f"{run}: standard cells of {level} sum to {cells:.3f} mW by instance and "
                 f"{grouped:.3f} mW by the timer's groups")

    # ---------------------------------------------------------------------
    # Sign-off basis at full load
    # ---------------------------------------------------------------------
    # Sign-off adds a fixed power to each macro on top of its Liberty power,
    # and the top takes each slice at the total of its own run.
    allowance = {}
    for level, module, names in (("slice", slice_module, slice_macros), ("top", top, top_macros)):
        table = read_macro_allowance(getattr(args, f"{level}_limits"))
        cells = [module.instances[name][0] for name in names]
        unknown = sorted({cell for cell in cells if cell not in table})
        if unknown:
            fail(f"no macro power for {', '.join(unknown)} in {getattr(args, f'{level}_limits')}")
        allowance[level] = sum(table[cell] for cell in cells)
    basis = {}
    for level in SLICES + ["top"]:
        summary = groups[("workload", level)]
        extra = allowance["top" if level == "top" else "slice"]
        basis[level] = {
            "Clock network": summary["Clock"],
            "Sequential": summary["Sequential"],
            "Combinational": summary["Combinational"],
            "Standard cells, core domain": parts[("workload", level, "core")],
            "Standard cells, cube domain": parts[("workload", level, "cube")],
            "Macros by Liberty": parts[("workload", level, "macros")],
            "Macro power of the limits": extra,
        }
        basis[level]["Level"] = (parts[("workload", level, "core")] + parts[("workload", level, "cube")]
                                 + parts[("workload", level, "macros")] + extra)
    basis["top"]["With the four slices"] = basis["top"]["Level"] + sum(basis[name]["Level"] for name in SLICES)

    # ---------------------------------------------------------------------
    # Clock-gated share of core flops
    # ---------------------------------------------------------------------
    slice_links = Connectivity(slice_module, kinds)
    slice_flops = list(slice_links.flops())
    slice_gated = sum(1 for flop in slice_flops if slice_links.gated(flop))
    top_flops = [flop for flop in top_links.flops() if flop not in cube]
    top_gated = sum(1 for flop in top_flops if top_links.gated(flop))
    flops = len(top_flops) + len(SLICES) * len(slice_flops)
    gated = top_gated + len(SLICES) * slice_gated
    if flops == 0:
        fail("no core flops found")

    # ---------------------------------------------------------------------
    # Table
    # ---------------------------------------------------------------------
    routed = {level: getattr(args, f"{level}_netlist") is not None and getattr(args, f"{level}_spef") is not None
              for level in ("slice", "top")}
    estimate = not all(routed.values())
    mark = " (estimate)" if estimate else ""
    status = 0
    rows = []
    full = figures["workload"]
    for name, run, start_name, end_name, target in WORKLOADS:
        start, end = windows[run]
        ratio = figures[run] / full
        if target is None:
            verdict = "reference"
        else:
            verdict = "PASS" if ratio <= target else "FAIL"
            verdict += f" (at most {100 * target:.0f}%)"
            if ratio > target:
                status = 1
        rows.append((name, run, STIMULUS[run], f"{start:.1f} to {end:.1f}", f"{figures[run]:.3f}{mark}",
                     f"{100 * ratio:.1f}%", verdict))
    gated_share = gated / flops
    gate_verdict = "PASS" if gated_share >= 0.95 else "FAIL"
    if gated_share < 0.95:
        status = 1

    heading = ("Workload", "Run", "Stimulus", "Window (ns)", "Core power (mW)", "Of full load", "Target")
    widths = [max(len(str(row[i])) for row in rows + [heading]) for i in range(len(heading))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
             for row in [heading] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    lines.append("")
    lines.append(f"Clock-gated core flops: {gated} of {flops} ({100 * gated_share:.1f}%), "
                 f"{gate_verdict} (at least 95%); top {top_gated} of {len(top_flops)}, "
                 f"each slice {slice_gated} of {len(slice_flops)}")
    lines.append("")
    heading = ("Run", "Top (mW)") + tuple(f"{name} (mW)" for name in SLICES)
    table = [heading] + [(run,) + tuple(f"{shares[(run, level)]:.3f}" for level in ["top"] + SLICES)
                         for _, run, _, _, _ in WORKLOADS]
    widths = [max(len(row[i]) for row in table) for i in range(len(heading))]
    for index, row in enumerate(table):
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    lines.append("")
    lines.append("Full load on the sign-off basis (mW): typical corner, the same window, macros added")
    heading = ("Part",) + tuple(SLICES) + ("top",)
    table = [heading]
    for item in basis["top"]:
        table.append((item,) + tuple(f"{basis[level][item]:.3f}" if item in basis[level] else ""
                                     for level in SLICES + ["top"]))
    widths = [max(len(row[i]) for row in table) for i in range(len(heading))]
    for index, row in enumerate(table):
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    lines.append("")
    lines.append(f"Core power leaves out every macro and {len(cube)} cells of the cube domain at the top "
                 f"({traced} traced from its ports, the rest named after a pass-through stage)")
    for level in ("slice", "top"):
        source = getattr(args, f"{level}_netlist") or getattr(args, f"{level}_def")
        wires = "extracted parasitics" if getattr(args, f"{level}_spef") else "wires estimated from placement"
        state = "routed" if routed[level] else "placed"
        lines.append(f"{level.capitalize()} netlist: {source} ({state}, {wires})")
    lowest = min(coverage.values())
    lines.append(f"Pins with activity, macro and slice pins included: at least {100 * lowest:.1f}% "
                 f"of each level in each run")
    if estimate:
        lines.append("Figures marked as estimates rest on a placed netlist.")
    text = "\n".join(lines) + "\n"
    (out / "power_figures.txt").write_text(text)
    print(text, end="")
    if status:
        raise PowerError("a target is missed")


if __name__ == "__main__":
    sys.exit(main())
