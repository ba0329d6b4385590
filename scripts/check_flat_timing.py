#!/usr/bin/env python3
# ===========================================================================
# check_flat_timing.py : judge the flat timing reports
# ===========================================================================

import re
import sys


def worst(text, kind):
    match = re.search(r"^worst slack %s\s+(-?\d+(\.\d+)?)\s*$" % kind, text, re.M)
    if not match:
        return None
    return float(match.group(1))


def main(logs):
    failures = 0
    print("%-28s %12s %12s" % ("run", "setup (ps)", "hold (ps)"))
    for log in logs:
        try:
            text = open(log).read()
        except OSError as error:
            print("FAIL %s: %s" % (log, error))
            failures += 1
            continue
        setup = worst(text, "max")
        hold = worst(text, "min")
        header = re.search(r"^flat (\w+) (\w+)\s*$", text, re.M)
        name = "%s %s" % header.groups() if header else log
        if setup is None or hold is None or not header:
            print("FAIL %s: no worst slack or header in the report" % log)
            failures += 1
            continue
        verdict = "" if setup >= 0 and hold >= 0 else "  FAIL"
        if verdict:
            failures += 1
        print("%-28s %12.1f %12.1f%s" % (name, setup, hold, verdict))
    if failures:
        print("FLAT TIMING FAIL: %d of %d runs" % (failures, len(logs)))
        return 1
    print("FLAT TIMING PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
