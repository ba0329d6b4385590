#!/usr/bin/env python3
# ===========================================================================
# remove_ports.py : netlist copy with some output ports taken off
# ===========================================================================
"""Copy a flat Verilog netlist and turn the named outputs of its top module
into internal wires, so that a reference written without them can be
compared with it.

Usage:
    remove_ports.py NETLIST TOP OUTPUT_COPY PORT [PORT ...]
"""

import re
import sys


def main():
    if len(sys.argv) < 5:
        print(__doc__)
        return 2
    source, top, copy, *ports = sys.argv[1:]
    text = open(source).read()

    header = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S | re.M)
    if header is None:
        print(f"remove_ports: no module {top} in {source}")
        return 1
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        print(f"remove_ports: {top} has no port {' '.join(missing)}")
        return 1
    kept = ",\n    ".join(name for name in names if name not in ports)
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]

    # Outputs become wires, so the cells that drove them keep their nets
    for port in ports:
        body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"\1wire\2" + port + ";", body, flags=re.M)
        if count != 1:
            print(f"remove_ports: {port} is not declared as one output of {top}")
            return 1

    result = (text[:header.start()] + f"module {top} ({kept});" + body + text[body_end:])
    open(copy, "w").write(result)
    print(f"remove_ports: {', '.join(ports)} taken off {top} in {copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
