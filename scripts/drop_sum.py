#!/usr/bin/env python3
# ===========================================================================
# drop_sum.py : static drop of both levels against the specification
# ===========================================================================
"""Add the worst static drop of a slice and of the top, from their sign-off
reports, and hold the sum, scaled to 1.25 times full load, to 3% of the
supply. Exit 1 when the sum is over or a figure is missing."""

import argparse
import json
import sys

LOAD_SCALE = 1.25
LIMIT_PCT = 3.0


def drop_of(path):
    with open(path) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    if "ir_drop_pct" not in figures:
        raise ValueError(f"{path}: no ir_drop_pct figure")
    return float(figures["ir_drop_pct"]), report.get("verdict", "none")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True, help="report.json of the slice's whole run")
    parser.add_argument("--top", required=True, help="report.json of the top's whole run")
    args = parser.parse_args()

    try:
        slice_pct, slice_verdict = drop_of(args.slice)
        top_pct, top_verdict = drop_of(args.top)
    except (OSError, ValueError) as error:
        print(f"DROP SUM FAIL {error}")
        return 1

    total = slice_pct + top_pct
    scaled = total * LOAD_SCALE
    print(f"slice {slice_pct:.2f}% (run {slice_verdict}), top {top_pct:.2f}% (run {top_verdict})")
    print(f"sum {total:.2f}% at full load, {scaled:.2f}% at {LOAD_SCALE} times full load, limit {LIMIT_PCT:.1f}%")
    if scaled > LIMIT_PCT:
        print("DROP SUM FAIL")
        return 1
    print("DROP SUM PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
