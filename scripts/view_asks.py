#!/usr/bin/env python3
# ===========================================================================
# view_asks.py : setup, hold and clock-to-output of a timing view
# ===========================================================================
"""Give what a block's Liberty timing view asks at each port.

Usage:
    view_asks.py VIEW.lib

For each port name, bits together, the script gives the largest setup
and hold constraint and the largest and smallest clock-to-output delay,
each taken from the first entry of its table (zero slew, and the pin's
own load for an output), over rising and falling data. It stops with an
error when the view has no timing arc at all.
"""
import re
import sys


def first_value(block):
    match = re.search(r'values\s*\(\s*"\s*([-0-9.eE+]+)', block)
    return float(match.group(1)) if match else None


def main(argv):
    if len(argv) != 2:
        sys.exit(__doc__)
    text = open(argv[1]).read()
    ports = {}
    arcs = 0
    for pin in re.finditer(r'\n\s*pin\("([^"]+)"\)\s*\{(.*?)\n    \}', text, re.S):
        name = re.sub(r"\[\d+\]$", "", pin.group(1))
        entry = ports.setdefault(name, {"setup": [], "hold": [], "output": []})
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", pin.group(2), re.S):
            body = timing.group(1)
            kind = re.search(r"timing_type\s*:\s*(\w+)", body)
            kind = kind.group(1) if kind else "combinational"
            tables = re.findall(r"(rise_constraint|fall_constraint|cell_rise|cell_fall)\s*\([^)]*\)\s*\{(.*?)\}", body, re.S)
            values = [first_value(table) for _, table in tables]
            values = [value for value in values if value is not None]
            if not values:
                continue
            arcs += 1
            if kind.startswith("setup"):
                entry["setup"].append(max(values))
            elif kind.startswith("hold"):
                entry["hold"].append(max(values))
            elif kind in ("rising_edge", "falling_edge"):
                entry["output"].extend(values)
    if not arcs:
        sys.exit(f"view_asks: no timing arc found in {argv[1]}")
    print(f"{'Port':<16} {'Setup':>8} {'Hold':>8} {'Output max':>11} {'Output min':>11}   (ps, {argv[1]})")
    for name in sorted(ports):
        entry = ports[name]
        if not any(entry.values()):
            continue
        cells = [f"{max(entry['setup']):8.1f}" if entry["setup"] else f"{'':8}",
                 f"{max(entry['hold']):8.1f}" if entry["hold"] else f"{'':8}",
                 f"{max(entry['output']):11.1f}" if entry["output"] else f"{'':11}",
                 f"{min(entry['output']):11.1f}" if entry["output"] else f"{'':11}"]
        print(f"{name:<16} " + " ".join(cells))


if __name__ == "__main__":
    main(sys.argv)
