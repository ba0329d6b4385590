#!/usr/bin/env python3
# ===========================================================================
# check_gds_merge.py : every placed cell drawn in the GDS
# ===========================================================================

import argparse
import fnmatch
import re
import sys

import klayout.db as db


def def_masters(path):
    masters = set()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match:
                    masters.add(match.group(1))
    if not inside:
        raise ValueError("%s has no COMPONENTS section" % path)
    return masters


def drawn(cell, layout, memo):
    """True where the cell or a cell below it holds a shape"""
    if cell.cell_index() in memo:
        return memo[cell.cell_index()]
    result = any(not cell.shapes(layer).is_empty() for layer in layout.layer_indexes())
    if not result:
        result = any(drawn(layout.cell(child), layout, memo) for child in cell.each_child_cell())
    memo[cell.cell_index()] = result
    return result


def main():
    parser = argparse.ArgumentParser(description="Check that a GDS holds a drawn cell for every master placed in its DEF.")
    parser.add_argument("gds")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF of the same layout")
    parser.add_argument("--top", required=True, help="name of the top cell")
    parser.add_argument("--allow-empty", action="append", default=[], metavar="PATTERN",
                        help="masters that the kit ships without layout")
    args = parser.parse_args()

    try:
        layout = db.Layout()
        layout.read(args.gds)
        masters = def_masters(args.def_file)
    except (RuntimeError, OSError, ValueError) as error:
        print("GDS MERGE FAIL: %s" % error)
        return 1

    tops = [cell.name for cell in layout.top_cells()]
    cells = {cell.name: cell for cell in layout.each_cell()}
    memo = {}
    missing = sorted(name for name in masters if name not in cells)
    allowed = sorted(name for name in masters if any(fnmatch.fnmatch(name, pattern) for pattern in args.allow_empty))
    empty = sorted(name for name in masters if name in cells and name not in allowed
                   and not drawn(cells[name], layout, memo))
    placed = [name for name in masters if name in cells and name not in allowed]

    print("gds %s: top cells %s, %d cells" % (args.gds, " ".join(tops), len(cells)))
    print("masters placed in the DEF: %d, drawn: %d" % (len(masters), len(placed) - len(empty)))
    print("masters without layout in the kit: %s" % (" ".join(allowed) or "none"))
    failures = []
    if tops != [args.top]:
        failures.append("top cells are %s, not %s" % (" ".join(tops), args.top))
    if missing:
        failures.append("masters missing from the GDS: %s" % " ".join(missing))
    if empty:
        failures.append("masters with no shapes: %s" % " ".join(empty))
    for failure in failures:
        print("GDS MERGE FAIL: %s" % failure)
    if failures:
        return 1
    print("GDS MERGE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
