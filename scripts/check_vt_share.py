#!/usr/bin/env python3
# ===========================================================================
# check_vt_share.py : SLVT share of the whole block
# ===========================================================================
"""Threshold flavours of the top and four slices, from netlists or DEFs."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|ENDCAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
SLICES = 4


def masters_of_netlist(path):
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    masters = []
    for statement in text.split(";"):
        match = re.match(r"\s*(\w+)\s+(\\\S+\s|\w+)\s*\(", statement)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            masters.append(match.group(1))
    return masters


def masters_of_def(path):
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"FAIL no COMPONENTS in {path}")
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)


def count(path):
    masters = masters_of_def(path) if str(path).endswith(".def") else masters_of_netlist(path)
    flavours = Counter()
    for master in masters:
        if PHYSICAL.match(master) or master == "orthosie_slice":
            continue
        match = FLAVOUR.search(master)
        flavours[match.group(1) if match else "macro"] += 1
    return flavours


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--slice", required=True, type=Path)
    parser.add_argument("--top", required=True, type=Path)
    parser.add_argument("--limit", type=float, default=32.0)
    args = parser.parse_args()

    slice_counts = count(args.slice)
    top_counts = count(args.top)
    whole = Counter({flavour: SLICES * number for flavour, number in slice_counts.items()})
    whole.update(top_counts)

    print(f"{'Level':<12} {'Instances':>9}  {'RVT':>7}  {'LVT':>7}  {'SLVT':>7}  {'Macros':>6}  {'SLVT share':>10}")
    for name, counts in (("slice", slice_counts), ("top", top_counts), ("whole", whole)):
        total = sum(counts.values())
        share = 100.0 * counts["SL"] / total if total else 0.0
        print(f"{name:<12} {total:>9,}  {counts['R']:>7,}  {counts['L']:>7,}  {counts['SL']:>7,}  "
              f"{counts['macro']:>6}  {share:>9.2f}%")
    print(f"\nwhole block: the top and {SLICES} slices ({args.slice.name}, {args.top.name})")

    total = sum(whole.values())
    share = 100.0 * whole["SL"] / total
    if share > args.limit:
        print(f"FAIL SLVT share {share:.2f}% over {args.limit:g}%")
        return 1
    print(f"SLVT share {share:.2f}% within {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
