#!/usr/bin/env python3
# ===========================================================================
# check_scan_shift.py : scan chains traced and shifted in simulation
# ===========================================================================
"""Scan chains of a slice or top netlist, traced and then shifted in the
simulator. The top is read with its slices, from its netlist or its DEF."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
CELL_MODELS = ["AO_RVT_TT_201020", "INVBUF_RVT_TT_201020", "OA_RVT_TT_201020",
               "SIMPLE_RVT_TT_201020", "SEQ_RVT_TT_220101"]
MACROS = ("fakeram_256x128", "fakeram7_256x32", "fakeram_256x64")
FLAVOURS = ("R", "L", "SL")
MARGIN_CYCLES = 256

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def stop(message):
    print("FAIL " + message)
    sys.exit(1)


# ===========================================================================
# Netlist
# ===========================================================================

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.aliases = {}


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def split_top(text):
    """Items of a comma list, leaving commas inside braces alone."""
    items, depth, current = [], 0, ""
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            items.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        items.append(current)
    return items


def expression_bits(text):
    """Nets of a connection, least significant bit first."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        bits = []
        for item in reversed(split_top(text[1:-1])):
            bits += expression_bits(item)
        return bits
    constant = re.fullmatch(r"(\d+)'[bB]([01xz]+)", text)
    if constant:
        return [f"1'b{bit}" for bit in reversed(constant.group(2))]
    return [plain(text)]


def read_netlist(path, modules):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = None
    for statement in text.split(";"):
        words = statement.strip()
        if words.startswith("endmodule"):
            module = None
            words = words[len("endmodule"):].strip()
        if not words:
            continue
        keyword = words.split(None, 1)[0]
        if keyword == "module":
            module = Module(words.split(None, 2)[1].split("(")[0])
            modules[module.name] = module
            continue
        if module is None:
            continue
        if keyword in ("input", "output", "inout"):
            body = re.sub(r"^(wire|reg)\s+", "", words[len(keyword):].strip())
            bits = None
            match = re.match(r"\[(\d+):(\d+)\]\s*", body)
            if match:
                high, low = int(match.group(1)), int(match.group(2))
                bits = range(min(high, low), max(high, low) + 1)
                body = body[match.end():]
            for name in body.split(","):
                name = plain(name)
                for bit in ([None] if bits is None else bits):
                    module.ports[name if bit is None else f"{name}[{bit}]"] = keyword
            continue
        if keyword in ("wire", "supply0", "supply1", "tri"):
            continue
        if keyword == "assign":
            left, right = words[len("assign"):].split("=", 1)
            for target, source in zip(expression_bits(left), expression_bits(right)):
                module.aliases[target] = source
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", words, re.S)
        if not match:
            continue
        cell, name, body = match.group(1), plain(match.group(2)), match.group(3)
        pins = {}
        for connection in re.finditer(r"\.(\w+)\s*\(", body):
            start = connection.end()
            depth, end = 1, start
            while depth:
                depth += {"(": 1, ")": -1}.get(body[end], 0)
                end += 1
            pins[connection.group(1)] = expression_bits(body[start:end - 1])
        module.instances[name] = (cell, pins)


def cell_outputs(models_text):
    outputs = {}
    for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", models_text, re.S | re.M):
        names = set()
        for declaration in re.finditer(r"^\s*output\s+([^;]+);", match.group(3), re.M):
            names |= {name.strip() for name in declaration.group(1).split(",")}
        outputs[match.group(1)] = names
    return outputs


# ===========================================================================
# Chains
# ===========================================================================

class Level:
    """Drivers of every net of one module."""

    def __init__(self, module, modules, outputs):
        self.module = module
        self.drivers = {}
        for name, (cell, pins) in module.instances.items():
            if cell in modules:
                driven = {pin for pin, way in modules[cell].ports.items() if way == "output"}
                for bus, bits in pins.items():
                    for index, net in enumerate(bits):
                        pin = f"{bus}[{index}]" if len(bits) > 1 or f"{bus}[0]" in driven else bus
                        if pin in driven:
                            self.drivers[net] = (name, pin)
            else:
                for pin, bits in pins.items():
                    if pin in outputs.get(re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_R", cell), ()):
                        self.drivers[bits[0]] = (name, pin)

    def resolve(self, net):
        for _ in range(64):
            if net not in self.module.aliases:
                return net
            net = self.module.aliases[net]
        return net


def trace(levels, modules, module_name, net, prefix=""):
    """Walk back from a net to an input port: flops in shift order, inverters."""
    level = levels[module_name]
    module = modules[module_name]
    flops, inverters = [], 0
    for _ in range(200000):
        net = level.resolve(net)
        if module.ports.get(net) == "input":
            return net, flops, inverters, ""
        if net not in level.drivers:
            return None, flops, inverters, f"net {prefix}{net} has no driver"
        name, pin = level.drivers[net]
        cell, pins = module.instances[name]
        if cell in modules:
            port, inner, inner_inverters, error = trace(levels, modules, cell, pin, f"{prefix}{name}/")
            flops = inner + flops
            inverters += inner_inverters
            if error:
                return None, flops, inverters, error
            bus, _, index = port.partition("[")
            bits = pins[bus]
            net = bits[int(index.rstrip("]"))] if index else bits[0]
            continue
        if cell.startswith("SDFH") and pin == "QN":
            flops.insert(0, f"{prefix}{name}")
            inverters += 1
            net = pins["SI"][0]
        elif re.match(r"(BUF|HB)", cell):
            net = pins["A"][0]
        elif cell.startswith("INV"):
            inverters += 1
            net = pins["A"][0]
        else:
            return None, flops, inverters, f"{prefix}{net} is driven by {prefix}{name} ({cell} {pin})"
    return None, flops, inverters, "no input port within 200,000 steps"


def scan_flops(modules, module_name, prefix=""):
    found = []
    for name, (cell, _) in modules[module_name].instances.items():
        if cell in modules:
            found += scan_flops(modules, cell, f"{prefix}{name}/")
        elif cell.startswith("SDFH"):
            found.append(f"{prefix}{name}")
    return found


# ===========================================================================
# Fault
# ===========================================================================

def break_chain(netlist, module, chain_flops, other_flops, copy):
    """Netlist copy whose middle flop of a chain takes SI from another chain."""
    victim = chain_flops[len(chain_flops) // 2].rsplit("/", 1)[-1]
    donor = other_flops[len(other_flops) // 2].rsplit("/", 1)[-1]
    donor_net = module.instances[donor][1]["QN"][0]
    text = Path(netlist).read_text()
    escaped = re.escape(victim if not re.search(r"[^\w]", victim) else "\\" + victim + " ")
    match = re.search(escaped + r"\s*\((.*?)\);", text, re.S)
    if not match:
        stop(f"cannot find {victim} in {netlist}")
    body = match.group(1)
    net_text = donor_net if re.fullmatch(r"[\w\[\]]+", donor_net) else "\\" + donor_net + " "
    patched = re.sub(r"\.SI\s*\([^()]*\)", f".SI({net_text})", body, count=1)
    copy.write_text(text[:match.start(1)] + patched + text[match.end(1):])
    print(f"fault: SI of {victim} reconnected to {donor_net} (QN of {donor})")


# ===========================================================================
# Main
# ===========================================================================

def write_cells(path):
    texts = [(PLATFORM / "verilog" / "stdcell" / f"asap7sc7p5t_{name}.v").read_text() for name in CELL_MODELS]
    primitives, modules = {}, []
    for text in texts:
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        modules += [match.group(0) for match in re.finditer(r"^module\s+\w+.*?^endmodule", text, re.S | re.M)]
    # Each model is repeated under the name of every threshold flavour,
    # because the kit has models for RVT alone.
    lines = ["`timescale 1ns/1ps"] + list(primitives.values())
    for flavour in FLAVOURS:
        lines += [re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", model) for model in modules]
    path.write_text("\n".join(lines) + "\n")
    return "\n".join(texts)


def def_to_netlist(layout, slice_lef, timer, out):
    lefs = [PLATFORM / "lef" / "asap7_tech_1x_201209.lef"]
    lefs += [PLATFORM / "lef" / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in FLAVOURS]
    lefs += [PLATFORM / "lef" / f"{macro}.lef" for macro in MACROS]
    lefs.append(slice_lef)
    netlist = out / "top_placed.v"
    environment = {**os.environ, "POWER_LEFS": " ".join(map(str, lefs)), "POWER_DEF": str(layout),
                   "POWER_VERILOG": str(netlist)}
    with open(out / "top_placed.log", "w") as handle:
        result = subprocess.run(shlex.split(timer) + [str(ROOT / "scripts" / "def_netlist.tcl")],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode:
        stop(f"netlist of {layout} not written, see {out / 'top_placed.log'}")
    return netlist


def measure(inputs, outputs):
    """Delay and inversion at which the output stream repeats the input."""
    invert = str.maketrans("01", "10")
    count = len(inputs)
    for delay in range(1, count - 32):
        shifted = inputs[:count - delay]
        tail = outputs[delay:]
        if tail == shifted:
            return delay, False
        if tail == shifted.translate(invert):
            return delay, True
    return None, None


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--slice-netlist", required=True, type=Path)
    parser.add_argument("--top-netlist", type=Path)
    parser.add_argument("--top-def", type=Path)
    parser.add_argument("--slice-lef", type=Path)
    parser.add_argument("--timer", default="openroad -no_init -no_splash -exit",
                        help="command that runs a Tcl script on a DEF")
    parser.add_argument("--simulate", required=True,
                        help="simulator command, with {files} {cells} {cache} {defines} {cycles}")
    parser.add_argument("--break", dest="broken", type=int, metavar="CHAIN",
                        help="reconnect one SI pin of this chain to a flop of the next chain")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    cells = out / "cells.v"
    outputs = cell_outputs(write_cells(cells))

    # -----------------------------------------------------------------------
    # Netlists
    # -----------------------------------------------------------------------
    top_netlist = args.top_netlist
    if top_netlist is None and args.top_def is not None:
        if args.slice_lef is None:
            stop("--top-def needs --slice-lef")
        top_netlist = def_to_netlist(args.top_def.resolve(), args.slice_lef.resolve(), args.timer, out)
    level_name = "orthosie" if top_netlist else "orthosie_slice"
    chain_count = 20 if top_netlist else 4

    modules = {}
    read_netlist(args.slice_netlist, modules)
    if top_netlist:
        read_netlist(top_netlist, modules)
    if level_name not in modules:
        stop(f"no module {level_name} in the netlists")
    levels = {name: Level(module, modules, outputs) for name, module in modules.items()}

    # -----------------------------------------------------------------------
    # Fault copy
    # -----------------------------------------------------------------------
    sources = [args.slice_netlist.resolve()] + ([top_netlist.resolve()] if top_netlist else [])
    if args.broken is not None:
        chains = {}
        for number in (args.broken, (args.broken + 1) % chain_count):
            _, flops, _, error = trace(levels, modules, level_name, f"scan_out[{number}]")
            if error:
                stop(f"chain {number} cannot be traced before the fault: {error}")
            chains[number] = flops
        own = [flop for flop in chains[args.broken] if "/" not in flop]
        other = [flop for flop in chains[(args.broken + 1) % chain_count] if "/" not in flop]
        if not own or not other:
            stop(f"chain {args.broken} has no flop of {level_name} itself to break")
        broken = out / f"{level_name}_broken.v"
        index = 1 if top_netlist else 0
        break_chain(sources[index], modules[level_name], own, other, broken)
        sources[index] = broken
        modules = {}
        for source in sources:
            read_netlist(source, modules)
        levels = {name: Level(module, modules, outputs) for name, module in modules.items()}

    # -----------------------------------------------------------------------
    # Trace
    # -----------------------------------------------------------------------
    traced = {}
    chained = {}
    for number in range(chain_count):
        port, flops, inverters, error = trace(levels, modules, level_name, f"scan_out[{number}]")
        if not error and port != f"scan_in[{number}]":
            error = f"scan_out[{number}] leads back to {port}"
        if error:
            fail(f"chain {number}: {error}")
        traced[number] = (len(flops), inverters % 2 == 1, error)
        for flop in flops:
            chained[flop] = chained.get(flop, 0) + 1

    every = scan_flops(modules, level_name)
    unchained = [flop for flop in every if flop not in chained]
    repeated = [flop for flop, count in chained.items() if count > 1]
    if unchained:
        fail(f"{len(unchained)} of {len(every)} scan flops on no chain, first {unchained[0]}")
    if repeated:
        fail(f"{len(repeated)} scan flops on more than one chain, first {repeated[0]}")

    # -----------------------------------------------------------------------
    # Shift
    # -----------------------------------------------------------------------
    files = out / "files.f"
    files.write_text("".join(f"{path}\n" for path in sources
                             + [ROOT / "tb" / "models" / f"{macro}.v" for macro in MACROS]
                             + [ROOT / "tests" / "scan_shift_tb.sv"]))
    longest = max([length for length, _, _ in traced.values()] + [1024])
    cycles = longest + MARGIN_CYCLES
    fields = {"files": files, "cells": cells, "cache": out / "cache", "cycles": cycles,
              "defines": "-DSCAN_TOP" if top_netlist else ""}
    log = out / "shift.log"
    with open(log, "w") as handle:
        subprocess.run(shlex.split(args.simulate.format(**fields)), cwd=ROOT,
                       stdout=handle, stderr=subprocess.STDOUT)

    samples = []
    done = False
    for line in log.read_text(errors="replace").splitlines():
        match = re.match(r"SHIFT (\d+) ([01xzXZ]+) ([01xzXZ]+)$", line)
        if match:
            samples.append((match.group(2)[::-1].lower(), match.group(3)[::-1].lower()))
        elif line.startswith("SHIFT DONE"):
            done = True
    if not done or len(samples) != cycles:
        stop(f"the shift ran {len(samples)} of {cycles} cycles, see {log}")

    # -----------------------------------------------------------------------
    # Results
    # -----------------------------------------------------------------------
    title = f"Scan shift of {level_name}" + (f" ({args.label})" if args.label else "")
    print(f"\n{title}, {cycles} cycles, {len(every)} scan flops\n")
    print(f"{'Chain':>5}  {'Traced':>6}  {'Inverts':>7}  {'Measured':>8}  {'Inverts':>7}  {'Unknown':>7}  Result")
    for number in range(chain_count):
        inputs = "".join(sample[0][number] for sample in samples)
        outputs_seen = "".join(sample[1][number] for sample in samples)
        length, inverted, error = traced[number]
        delay, seen_inverted = measure(inputs, outputs_seen)
        settled = outputs_seen[delay or length:]
        unknown = settled.count("x") + settled.count("z")
        if unknown:
            result = "FAIL unknown"
        elif delay is None:
            result = "FAIL no match"
        elif error or delay != length or seen_inverted != inverted:
            result = "FAIL mismatch"
        else:
            result = "pass"
        if error:
            result += " (trace broken)"
        if result != "pass":
            failures.append(f"chain {number}: {result}")
        print(f"{number:>5}  {length:>6}  {'yes' if inverted else 'no':>7}  "
              f"{delay if delay else '-':>8}  {('yes' if seen_inverted else 'no') if delay else '-':>7}  "
              f"{unknown:>7}  {result}")

    if failures:
        print(f"\nSCAN FAIL {len(failures)} finding(s)")
        return 1
    print(f"\nSCAN PASS {chain_count} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
