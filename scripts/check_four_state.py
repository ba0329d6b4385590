#!/usr/bin/env python3
# ===========================================================================
# check_four_state.py : no unknown control output after reset
# ===========================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="log of a four-state run with the unknown-value monitor")
    args = parser.parse_args()

    with open(args.log) as handle:
        text = handle.read()

    failures = []
    summary = re.search(r"^XSTATE checked (\d+) core edges and (\d+) cube edges, "
                        r"(\d+) unknown values", text, re.M)
    if not summary:
        failures.append("no summary of the unknown-value monitor")
    else:
        core, cube, unknowns = (int(value) for value in summary.groups())
        print("%d core edges and %d cube edges checked, %d unknown values" % (core, cube, unknowns))
        if core == 0 or cube == 0:
            failures.append("no edge checked")
        if unknowns:
            failures.append("%d unknown values on control outputs" % unknowns)
    for line in re.findall(r"^XSTATE \S+ unknown at .*$", text, re.M):
        print("  " + line)
    if not re.search(r"^BENCH PASS", text, re.M):
        failures.append("the testbench failed in four states")

    for failure in failures:
        print("  FAIL %s" % failure)
    print("FOUR STATE %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
