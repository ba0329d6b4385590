#!/usr/bin/env python3
# ===========================================================================
# check_gate_rules.py : clock gate enable rules in every run
# ===========================================================================

import argparse
import os
import re
import sys

SLICES = 4
GATE_LINE = re.compile(r"^GATE (\S+)\.u_gate_probe edges \d+ last_edge_ns \S+ test_checks (\d+) "
                       r"reset_checks (\d+) rule_failures (\d+)$", re.M)


def judge(path, failures):
    run = os.path.splitext(os.path.basename(path))[0]
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        failures.append("%s: log not read (%s)" % (run, error))
        return None

    gates = GATE_LINE.findall(text)
    roots = [gate for gate in gates if gate[0].endswith(".u_root_gate")]
    if len(roots) != SLICES:
        failures.append("%s: %d gate lines, %d slice root gates" % (run, len(gates), len(roots)))
        return None
    if len(gates) != text.count("\nGATE "):
        failures.append("%s: a gate line that the check cannot read" % run)

    broken = 0
    for path_name, tests, resets, broken_rules in gates:
        name = path_name.replace("orthosie_tb.dut.", "")
        if int(tests) == 0 or int(resets) == 0:
            failures.append("%s: %s was never checked (%s test, %s reset)" % (run, name, tests, resets))
        if int(broken_rules):
            broken += int(broken_rules)
            failures.append("%s: %s broke a rule %s times" % (run, name, broken_rules))
    for line in re.findall(r"^.*GATE RULE .*$", text, re.M)[:3]:
        failures.append("%s: %s" % (run, line.strip()))
    return len(gates), broken


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+", help="logs of the runs with the gate monitor")
    args = parser.parse_args()

    failures = []
    print("%-14s  %6s  %8s" % ("Run", "Gates", "Breaches"))
    for path in args.logs:
        result = judge(path, failures)
        if result:
            print("%-14s  %6d  %8d" % (os.path.splitext(os.path.basename(path))[0], *result))
    failed_runs = {line.split(":")[0] for line in failures}
    for failure in failures[:40]:
        print("  FAIL %s" % failure)
    if len(failures) > 40:
        print("  ... %d more" % (len(failures) - 40))
    print("GATE RULES %s" % ("FAIL in " + ", ".join(sorted(failed_runs)) if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
