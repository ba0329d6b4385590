#!/usr/bin/env python3
# ===========================================================================
# check_idle_gates.py : clock gates and macros quiet in the idle window
# ===========================================================================

import argparse
import re
import sys

# The pass-through runs on its own clock and stays out of the idle figure
CUBE_DOMAIN = "u_cube_stage"
SLICES      = 4


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="log of the idle run with the gate and macro monitors")
    args = parser.parse_args()

    with open(args.log) as handle:
        text = handle.read()

    figures = dict(re.findall(r"^FIGURE (idle_\w+_ns) (\S+)", text, re.M))
    if "idle_start_ns" not in figures or "idle_end_ns" not in figures:
        print("no idle window in %s" % args.log)
        print("IDLE GATES FAIL")
        return 1
    start = float(figures["idle_start_ns"])
    end = float(figures["idle_end_ns"])

    gates = re.findall(r"^GATE (\S+)\.u_gate_probe edges (\d+) last_edge_ns (\S+)", text, re.M)
    macros = re.findall(r"^SRAM (\S+) reads \d+ writes \d+ last_enable_ns (\S+)", text, re.M)
    roots = [g for g in gates if g[0].endswith(".u_root_gate")]

    failures = []
    if not re.search(r"^BENCH PASS", text, re.M):
        failures.append("the bench did not pass")
    if not 0.0 < start < end:
        failures.append("empty idle window %.1f to %.1f ns" % (start, end))
    if len(roots) != SLICES or len(macros) != 34:
        failures.append("%d slice root gates and %d macros in the log" % (len(roots), len(macros)))

    core_gates = 0
    for path, edges, last in gates:
        if CUBE_DOMAIN in path:
            continue
        core_gates += 1
        if float(last) >= start:
            failures.append("gate %s open at %s ns" % (path, last))
    for name, last in macros:
        if float(last) >= start:
            failures.append("macro %s enabled at %s ns" % (name, last))

    print("idle window %.1f to %.1f ns (%.0f ns)" % (start, end, end - start))
    print("%d core clock gates, %d of them slice root gates, and %d macros checked"
          % (core_gates, len(roots), len(macros)))
    for path, edges, last in roots:
        print("  %-40s last opened at %s ns" % (path.replace("orthosie_tb.dut.", ""), last))
    latest = max([float(g[2]) for g in gates if CUBE_DOMAIN not in g[0]] + [-1.0])
    print("latest core gate edge %.1f ns, latest macro enable %.1f ns"
          % (latest, max([float(m[1]) for m in macros] + [-1.0])))
    for failure in failures[:40]:
        print("  FAIL %s" % failure)
    if len(failures) > 40:
        print("  ... %d more" % (len(failures) - 40))
    print("IDLE GATES %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
