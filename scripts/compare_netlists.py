#!/usr/bin/env python3
# ===========================================================================
# compare_netlists.py : register and cone changes between two netlists
# ===========================================================================
"""Compare two flat gate netlists of one top by register name and by each
register's input cone.

A cone runs through the gates down to registers, ports, macro pins and
ties, so that gate and net names may differ. Each cone is compared twice:
by a structural hash, in which buffers count as wires and the inputs of
symmetric gates may come in any order, and by its values over random
patterns of its leaves. The values decide what changed, because synthesis
rebuilds much logic that the change leaves alone; the report counts such
cones apart. It lists new, removed and changed registers, changed
clock-gate enables, outputs and macro inputs, and stops on any line of a
netlist that it cannot read.

With --patch the cones that the change needs are also written as a Tcl
dictionary, for the layout change. Every net of a cone names the nets of
the first netlist of the same function, so that the change can join logic
that already exists.

Usage:
    compare_netlists.py --frozen NETLIST --patched NETLIST --liberty LIB ...
                        --report REPORT [--patch PATCH]
"""

import argparse
import gzip
import hashlib
import random
import re
import sys

sys.setrecursionlimit(100000)


class ParseError(Exception):
    pass


# ---------------------------------------------------------------------------
# Liberty pins and functions
# ---------------------------------------------------------------------------
def read_directions(paths):
    """Return {cell: {pin: direction}}, {cell: {pin: function}} and the set
    of sequential cells."""
    cells = {}
    functions = {}
    sequential = set()
    group_re = re.compile(r"^\s*(cell|pin|bus|ff|latch|statetable)\s*\(\s*\"?([^\")]*)\"?\s*\)")
    attribute_re = re.compile(r"^\s*(direction|function|clock_gating_integrated_cell)\s*:\s*\"?([^\";]+)\"?\s*;")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            depth = 0
            cell = None
            cell_depth = 0
            pins = []
            for line in handle:
                match = group_re.match(line)
                if match:
                    kind, name = match.groups()
                    if kind == "cell":
                        cell = name
                        cell_depth = depth
                        cells.setdefault(cell, {})
                    elif kind in ("pin", "bus") and cell is not None:
                        pins.append((depth, re.sub(r"\[.*", "", name)))
                    elif kind in ("ff", "latch", "statetable") and cell is not None:
                        sequential.add(cell)
                attribute = attribute_re.match(line)
                if attribute and cell is not None:
                    key, value = attribute.groups()
                    if key == "direction" and pins:
                        cells[cell].setdefault(pins[-1][1], value.strip())
                    elif key == "function" and pins:
                        functions.setdefault(cell, {}).setdefault(pins[-1][1], value.strip())
                    elif key == "clock_gating_integrated_cell":
                        sequential.add(cell)
                depth += line.count("{") - line.count("}")
                while pins and depth <= pins[-1][0]:
                    pins.pop()
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells, functions, sequential


def compile_function(text, where):
    """Python expression of a Liberty function over pin values and the mask M."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()&|']", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ParseError(f"{where}: cannot read function '{text}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        terms = [product()]
        while peek() in ("+", "|", "^"):
            operator = "|" if take() in ("+", "|") else "^"
            terms.append(operator)
            terms.append(product())
        return "(" + " ".join(terms) + ")"

    def product():
        factors = [factor()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            factors.append(factor())
        return "(" + " & ".join(factors) + ")"

    def factor():
        token = take()
        if token == "!":
            value = "(M ^ " + factor() + ")"
        elif token == "(":
            value = expression()
            if take() != ")":
                raise ParseError(f"{where}: unbalanced function '{text}'")
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        elif re.match(r"[A-Za-z_]", token):
            value = f"v['{token}']"
        else:
            raise ParseError(f"{where}: cannot read function '{text}'")
        while peek() == "'":
            take()
            value = "(M ^ " + value + ")"
        return value

    code = expression()
    if position != len(tokens):
        raise ParseError(f"{where}: cannot read function '{text}'")
    return compile(code, where, "eval")


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
NET_RE = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s*(\[\d+\])?$")
CONST_RE = re.compile(r"^\d*'[bh]([01])$")


def net_name(text, where):
    """Canonical name of one bit: escapes dropped, 'name[3]' for bus bits."""
    text = text.strip()
    const = CONST_RE.match(text)
    if const:
        return "1'b" + const.group(1)
    match = NET_RE.match(text)
    if not match:
        raise ParseError(f"{where}: cannot read net '{text}'")
    base, index = match.groups()
    if base.startswith("\\"):
        base = base[1:]
    return base + (index or "")


RANGE_RE = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s*\[(\d+):(\d+)\]$")


def expand(text, where):
    """Bits of a net, a part select or a concatenation, most significant first."""
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        bits = []
        for part in text[1:-1].split(","):
            bits.extend(expand(part, where))
        return bits
    match = RANGE_RE.match(text)
    if match:
        base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        base = base[1:] if base.startswith("\\") else base
        step = -1 if high >= low else 1
        return [f"{base}[{index}]" for index in range(high, low + step, step)]
    return [net_name(text, where)]


def connection_bits(pin, text, where):
    """(pin bit, net) pairs of one connection; a bus pin gets one per bit."""
    if not text.strip():
        return []
    bits = expand(text, where)
    if len(bits) == 1 and not text.strip().startswith("{"):
        return [(pin, bits[0])]
    return [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.assigns = []
        self.read()

    def declare(self, kind, width, names, where):
        for name in names.split(","):
            name = net_name(name, where)
            if width:
                high, low = (int(value) for value in width)
                bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            if kind == "input":
                self.inputs.extend(bits)
            elif kind == "output":
                self.outputs.extend(bits)

    def read(self):
        lines = open(self.path).read().split("\n")
        header_re = re.compile(r"^module\s+(\w+)\s*\(")
        declare_re = re.compile(r"^\s*(input|output|wire|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(.+?)\s*;\s*$")
        instance_re = re.compile(r"^\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\(\s*$")
        connection_re = re.compile(r"^\s*\.(\w+)\s*\((.*)\)\s*,?\s*$")
        assign_re = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;\s*$")
        state = "outside"
        current = None
        for number, line in enumerate(lines, 1):
            where = f"{self.path}:{number}"
            stripped = line.strip()
            if state == "outside":
                if not stripped or (stripped.startswith("/*") and stripped.endswith("*/")) or stripped.startswith("//"):
                    continue
                match = header_re.match(stripped)
                if not match:
                    raise ParseError(f"{where}: unparsed line: {stripped}")
                self.module = match.group(1)
                state = "header" if not stripped.endswith(");") else "body"
                continue
            if state == "header":
                if stripped.endswith(");"):
                    state = "body"
                continue
            if state == "body":
                if not stripped or stripped.startswith("//"):
                    continue
                if stripped == "endmodule":
                    state = "done"
                    continue
                match = declare_re.match(line)
                if match:
                    kind, high, low, names = match.groups()
                    self.declare(kind, (high, low) if high is not None else None, names, where)
                    continue
                match = assign_re.match(line)
                if match:
                    self.assigns.append((net_name(match.group(1), where), net_name(match.group(2), where)))
                    continue
                match = instance_re.match(line)
                if match:
                    cell, name = match.groups()
                    name = name[1:] if name.startswith("\\") else name
                    if name in self.instances:
                        raise ParseError(f"{where}: instance {name} given twice")
                    current = {"cell": cell, "pins": {}}
                    self.instances[name] = current
                    state = "instance"
                    continue
                raise ParseError(f"{where}: unparsed line: {stripped}")
            if state == "instance":
                if stripped == ");":
                    state = "body"
                    continue
                match = connection_re.match(line)
                if not match:
                    raise ParseError(f"{where}: unparsed line: {stripped}")
                pin, net = match.groups()
                for bit_pin, bit_net in connection_bits(pin, net, where):
                    current["pins"][bit_pin] = bit_net
                continue
            if state == "done":
                if stripped and not stripped.startswith("//"):
                    raise ParseError(f"{where}: unparsed line after endmodule: {stripped}")
        if state != "done":
            raise ParseError(f"{self.path}: no endmodule")


# ---------------------------------------------------------------------------
# Structure and function
# ---------------------------------------------------------------------------
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR|MAJ)\d*$")
PATTERNS = 8192
MASK = (1 << PATTERNS) - 1


def function_of(cell):
    """Cell name without drive strength and flavour: AO32x1_ASAP7_75t_R -> AO32."""
    return re.sub(r"(x\d+p?\d*f?|xp\d+)?(_ASAP7_75t_\w+)?$", "", cell)


def register_name(instance):
    """Register of a flop instance: the synthesis suffix is dropped."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


def leaf_value(key):
    """The same random patterns for a leaf of the same name in both netlists."""
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "big")
    return random.Random(seed).getrandbits(PATTERNS)


class Design:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.directions, self.functions, self.sequential = library
        self.compiled = {}
        self.driver = {}
        self.loads = {}
        for port in netlist.inputs:
            self.driver[port] = ("port", port, None)
        for name, instance in netlist.instances.items():
            if instance["cell"] not in self.directions:
                raise ParseError(f"{netlist.path}: cell {instance['cell']} of {name} is in no Liberty file")
            for pin, net in instance["pins"].items():
                direction = self.directions[instance["cell"]].get(re.sub(r"\[\d+\]$", "", pin))
                if direction is None:
                    raise ParseError(f"{netlist.path}: {instance['cell']} has no pin {pin} ({name})")
                if direction == "output":
                    if net in self.driver:
                        raise ParseError(f"{netlist.path}: net {net} has two drivers")
                    self.driver[net] = ("cell", name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for target, source in netlist.assigns:
            self.driver[target] = ("assign", source, None)
        self.hashes = {}
        self.signatures = {}
        self.supports = {}

    def direction(self, cell, pin):
        return self.directions[cell][re.sub(r"\[\d+\]$", "", pin)]

    def inputs_of(self, name):
        instance = self.netlist.instances[name]
        return {pin: net for pin, net in instance["pins"].items()
                if self.direction(instance["cell"], pin) != "output"}

    def kind(self, name):
        cell = self.netlist.instances[name]["cell"]
        if cell.startswith("ICG"):
            return "gate"
        if cell in self.sequential:
            return "register"
        if not re.search(r"_ASAP7_75t_[A-Z]+$", cell):
            return "macro"
        return "logic"

    def is_buffer(self, cell):
        return function_of(cell) in ("BUF", "HB")

    def leaf(self, net):
        """Key of the register, gate, macro pin, port or tie behind a net, or None."""
        if net.startswith("1'b"):
            return "const:" + net[-1]
        if net not in self.driver:
            return "undriven:" + net
        kind, name, pin = self.driver[net]
        if kind == "port":
            return "port:" + name
        if kind == "cell":
            role = self.kind(name)
            if role == "register":
                return f"register:{register_name(name)}.{pin}"
            if role == "gate":
                return f"gate:{name}"
            if role == "macro":
                return f"macro:{name}.{pin}"
        return None

    def hash_net(self, net):
        if net in self.hashes:
            return self.hashes[net]
        value = self.leaf(net)
        if value is None:
            kind, name, pin = self.driver[net]
            if kind == "assign":
                value = self.hash_net(name)
            else:
                cell = self.netlist.instances[name]["cell"]
                inputs = self.inputs_of(name)
                if self.is_buffer(cell):
                    value = self.hash_net(next(iter(inputs.values())))
                else:
                    function = function_of(cell)
                    groups = {}
                    for input_pin, input_net in inputs.items():
                        group = "" if SYMMETRIC.match(function) else re.sub(r"\d+$", "", input_pin)
                        groups.setdefault(group, []).append(self.hash_net(input_net))
                    text = function + "." + pin + "(" + ";".join(
                        group + "=" + ",".join(sorted(values)) for group, values in sorted(groups.items())) + ")"
                    value = "logic:" + hashlib.sha1(text.encode()).hexdigest()
        self.hashes[net] = value
        return value

    def signature(self, net):
        """Values of a net over random patterns of the leaves."""
        if net not in self.signatures:
            self.signatures[net] = self.evaluate(net, None, MASK, self.signatures)
        return self.signatures[net]

    def evaluate(self, net, leaves, mask, memo):
        """Values of a net for the leaf values given ({leaf: int}), or for the
        random patterns where leaves is None."""
        if net in memo:
            return memo[net]
        leaf = self.leaf(net)
        if leaf is not None:
            value = {"const:0": 0, "const:1": mask}.get(leaf)
            if value is None:
                value = leaf_value(leaf) if leaves is None else leaves[leaf]
        else:
            kind, name, pin = self.driver[net]
            if kind == "assign":
                value = self.evaluate(name, leaves, mask, memo)
            else:
                cell = self.netlist.instances[name]["cell"]
                key = (cell, pin)
                if key not in self.compiled:
                    text = self.functions.get(cell, {}).get(pin)
                    if text is None:
                        raise ParseError(f"{self.netlist.path}: {cell} has no function on {pin}")
                    self.compiled[key] = compile_function(text, f"{cell}.{pin}")
                values = {re.sub(r"\[\d+\]$", "", input_pin): self.evaluate(input_net, leaves, mask, memo)
                          for input_pin, input_net in self.inputs_of(name).items()}
                value = eval(self.compiled[key], {"M": mask}, {"v": values}) & mask
        memo[net] = value
        return value

    def support(self, net):
        """Leaves that a net's cone reads."""
        if net in self.supports:
            return self.supports[net]
        leaf = self.leaf(net)
        if leaf is not None:
            found = frozenset() if leaf.startswith("const:") else frozenset([leaf])
        else:
            kind, name, pin = self.driver[net]
            if kind == "assign":
                found = self.support(name)
            else:
                found = frozenset().union(*(self.support(input_net) for input_net in self.inputs_of(name).values()))
        self.supports[net] = found
        return found

    def clock_source(self, net):
        for _ in range(64):
            if net not in self.driver:
                return "undriven"
            kind, name, pin = self.driver[net]
            if kind == "port":
                return name
            if kind == "assign":
                net = name
                continue
            if self.kind(name) == "gate":
                return name
            inputs = list(self.inputs_of(name).values())
            if len(inputs) != 1:
                return name
            net = inputs[0]
        return "loop"

    def endpoints(self):
        """{key: (kind, instance or port, {pin: (hash, signature)}, clock)}"""
        points = {}
        for name, instance in self.netlist.instances.items():
            role = self.kind(name)
            if role == "logic":
                continue
            data = {pin: (self.hash_net(net), self.signature(net)) for pin, net in self.inputs_of(name).items()
                    if pin != "CLK"}
            clock = self.clock_source(instance["pins"].get("CLK", "")) if role in ("register", "gate") else None
            key = {"register": "register " + register_name(name), "gate": "enable " + name,
                   "macro": "macro " + name}[role]
            points[key] = (role, name, data, clock)
        for port in self.netlist.outputs:
            points["output " + port] = ("output", port, {"": (self.hash_net(port), self.signature(port))}, None)
        return points


# ---------------------------------------------------------------------------
# Patch
# ---------------------------------------------------------------------------
def matchable(signature):
    """A net that is rarely or never 1 (or 0) over the patterns is matched by
    structure alone. Others are matched by their patterns, and each match is
    then confirmed over every value of the leaves (same_function), since a
    rare term such as an address decode can hide from random patterns."""
    ones = bin(signature).count("1")
    return PATTERNS // 64 < ones < PATTERNS - PATTERNS // 64


EXACT_LEAVES = 20


def same_function(patched, net, frozen, frozen_net, inverted=False):
    """Exact comparison of two cones over every value of their leaves. Cones
    of more than EXACT_LEAVES leaves, or of other leaves, are not compared."""
    leaves = sorted(patched.support(net))
    if frozen.support(frozen_net) != frozenset(leaves) or len(leaves) > EXACT_LEAVES:
        return False
    size = 1 << len(leaves)
    mask = (1 << size) - 1
    columns = {}
    for index, leaf in enumerate(leaves):
        block = (1 << (1 << index)) - 1
        column = 0
        for start in range(1 << index, size, 2 << index):
            column |= block << start
        columns[leaf] = column
    value = patched.evaluate(net, columns, mask, {})
    other = frozen.evaluate(frozen_net, columns, mask, {})
    return value == (mask ^ other if inverted else other)


def build_patch(frozen, patched, frozen_points, patched_points, new_registers, changed):
    """Gates of the patched netlist that the new and changed endpoints need.
    Each net names the frozen nets of the same function (same signature, or
    same structure), or of its complement, so the change can join them."""
    by_hash = {}
    by_signature = {}
    for net in frozen.driver:
        kind, name, pin = frozen.driver[net]
        if kind == "cell" and frozen.kind(name) != "logic":
            continue
        buffered = 1 if kind == "cell" and frozen.is_buffer(frozen.netlist.instances[name]["cell"]) else 0
        by_hash.setdefault(frozen.hash_net(net), []).append((buffered, net))
        signature = frozen.signature(net)
        if matchable(signature):
            by_signature.setdefault(signature, []).append((buffered, net))

    def frozen_nets(table, key):
        return [net for _, net in sorted(table.get(key, []))]

    gates = {}
    nets = {}
    flops = {}

    def visit(net):
        if net in nets:
            return
        entry = {}
        nets[net] = entry
        if net.startswith("1'b"):
            entry["const"] = int(net[-1])
            return
        kind, name, pin = patched.driver.get(net, ("none", None, None))
        if kind == "none":
            raise ParseError(f"{patched.netlist.path}: net {net} of a changed cone has no driver")
        if kind == "port":
            entry["port"] = name
            return
        if kind == "assign":
            entry["alias"] = name
            visit(name)
            return
        role = patched.kind(name)
        if role != "logic":
            entry[role] = name
            entry["pin"] = pin
            return
        signature = patched.signature(net)
        entry["frozen"] = frozen_nets(by_hash, patched.hash_net(net))
        entry["frozen_inverted"] = []
        if matchable(signature):
            entry["frozen"] += [match for match in frozen_nets(by_signature, signature)
                                if match not in entry["frozen"] and same_function(patched, net, frozen, match)]
            entry["frozen_inverted"] = [match for match in frozen_nets(by_signature, MASK ^ signature)
                                        if same_function(patched, net, frozen, match, inverted=True)]
        entry["driver"] = name
        entry["pin"] = pin
        if name not in gates:
            instance = patched.netlist.instances[name]
            gates[name] = {"cell": instance["cell"], "pins": instance["pins"]}
            if not entry["frozen"]:
                for input_net in patched.inputs_of(name).values():
                    visit(input_net)

    for key in new_registers:
        _, name, _, clock = patched_points[key]
        instance = patched.netlist.instances[name]
        flops[name] = {"cell": instance["cell"], "pins": instance["pins"], "clock_gate": clock}
        for pin, net in patched.inputs_of(name).items():
            if pin != "CLK":
                visit(net)
    endpoints = []
    for key in changed:
        kind, name, data, _ = patched_points[key]
        if kind == "output":
            visit(name)
            endpoints.append({"kind": "output", "name": name, "pins": {"": name}})
            continue
        old_data = frozen_points[key][2]
        pins = {pin: patched.netlist.instances[name]["pins"][pin] for pin in data
                if data[pin][1] != old_data.get(pin, (None, None))[1]}
        for net in pins.values():
            visit(net)
        endpoints.append({"kind": kind, "name": name, "pins": pins})
    return {"registers": flops, "endpoints": endpoints, "gates": gates, "nets": nets}


def tcl_value(value, indent=""):
    """A value as Tcl list and dictionary text, one key a line."""
    if isinstance(value, dict):
        inner = indent + " "
        return "{\n" + "".join(f"{inner}{tcl_value(str(key))} {tcl_value(item, inner)}\n"
                               for key, item in sorted(value.items())) + indent + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(item, indent) for item in value) + "}"
    text = str(value)
    if re.fullmatch(r"[\w./:'-]+", text):
        return text
    if "{" in text or "}" in text or "\\" in text:
        raise ParseError(f"name {text} cannot be written as Tcl text")
    return "{" + text + "}"


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--report", required=True)
    parser.add_argument("--patch")
    args = parser.parse_args()

    try:
        library = read_directions(args.liberty)
        frozen = Design(Netlist(args.frozen), library)
        patched = Design(Netlist(args.patched), library)
        frozen_points = frozen.endpoints()
        patched_points = patched.endpoints()
    except ParseError as error:
        print(f"compare_netlists: {error}", file=sys.stderr)
        return 1

    added = sorted(key for key in patched_points if key not in frozen_points)
    removed = sorted(key for key in frozen_points if key not in patched_points)
    changed = []
    restructured = []
    for key in sorted(patched_points):
        if key not in frozen_points:
            continue
        _, _, data, clock = patched_points[key]
        _, _, old_data, old_clock = frozen_points[key]
        missing = (None, None)
        pins = sorted(pin for pin in set(data) | set(old_data) if data.get(pin, missing)[1] != old_data.get(pin, missing)[1])
        if pins or clock != old_clock:
            changed.append((key, pins, old_clock, clock))
        elif any(data.get(pin, missing)[0] != old_data.get(pin, missing)[0] for pin in set(data) | set(old_data)):
            restructured.append(key)

    def count(keys, prefix):
        return sum(1 for key in keys if key.startswith(prefix))

    lines = [
        f"frozen  {args.frozen}: {len(frozen.netlist.instances)} cells, {count(frozen_points, 'register ')} registers",
        f"patched {args.patched}: {len(patched.netlist.instances)} cells, {count(patched_points, 'register ')} registers",
        f"cones compared by structure and by {PATTERNS} random patterns of their registers, ports and macro pins",
        "",
        f"new registers {count(added, 'register ')}",
    ]
    for key in added:
        if key.startswith("register "):
            _, name, _, clock = patched_points[key]
            lines.append(f"  {key[len('register '):]:<40} {patched.netlist.instances[name]['cell']:<26} clock {clock}")
    lines.append(f"removed registers {count(removed, 'register ')}")
    lines += [f"  {key[len('register '):]}" for key in removed if key.startswith("register ")]
    others = [f"  new {key}" for key in added if not key.startswith("register ")]
    others += [f"  removed {key}" for key in removed if not key.startswith("register ")]
    lines.append(f"other new or removed endpoints {len(others)}")
    lines += others
    for title, prefix in (("changed registers", "register "), ("changed clock-gate enables", "enable "),
                          ("changed outputs", "output "), ("changed macro inputs", "macro ")):
        items = [item for item in changed if item[0].startswith(prefix)]
        lines.append(f"{title} {len(items)}")
        for key, pins, old_clock, clock in items:
            what = "pins " + " ".join(pin or "value" for pin in pins) if pins else ""
            if clock != old_clock:
                what += f" clock {old_clock} -> {clock}"
            lines.append(f"  {key[len(prefix):]:<40} {what.strip()}")
    lines.append("")
    lines.append("restructured by synthesis, same function")
    for title, prefix in (("registers", "register "), ("clock-gate enables", "enable "),
                          ("outputs", "output "), ("macro inputs", "macro ")):
        lines.append(f"  {title:<20} {count(restructured, prefix)}")
    report = "\n".join(lines) + "\n"
    with open(args.report, "w") as handle:
        handle.write(report)
    sys.stdout.write(report)

    if args.patch:
        new_registers = [key for key in added if key.startswith("register ")]
        try:
            patch = build_patch(frozen, patched, frozen_points, patched_points, new_registers,
                                [item[0] for item in changed])
        except ParseError as error:
            print(f"compare_netlists: {error}", file=sys.stderr)
            return 1
        with open(args.patch, "w") as handle:
            for key, value in sorted(patch.items()):
                handle.write(f"{key} {tcl_value(value)}\n")
        joined = sum(1 for entry in patch["nets"].values() if entry.get("frozen"))
        print(f"patch {args.patch}: {len(patch['registers'])} flops, {len(patch['gates'])} gates, "
              f"{joined} of {len(patch['nets'])} nets joined to frozen nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
