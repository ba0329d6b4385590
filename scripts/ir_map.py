#!/usr/bin/env python3
# ===========================================================================
# ir_map.py : PNG map of static drop from a voltage report
# ===========================================================================

import argparse
import csv
import struct
import sys
import zlib


def colour(fraction):
    # Blue through green and yellow to red
    stops = [(0.0, (40, 60, 170)), (0.33, (40, 170, 90)), (0.66, (235, 210, 40)), (1.0, (200, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", header))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="NET.voltage.csv of the drop analysis")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage in V")
    parser.add_argument("--ground", action="store_true", help="the net is a ground net")
    parser.add_argument("--step", type=float, default=1.0, help="map cell in um")
    parser.add_argument("--scale", type=int, default=2, help="pixels per map cell")
    args = parser.parse_args()

    points = []
    with open(args.report) as handle:
        for row in csv.DictReader(handle):
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except (KeyError, ValueError):
                sys.exit("ir_map: unparsed line in %s: %s" % (args.report, row))
            drop = volts if args.ground else args.supply - volts
            points.append((x, y, drop))
    if not points:
        sys.exit("ir_map: no points in %s" % args.report)

    width = int(max(p[0] for p in points) / args.step) + 1
    height = int(max(p[1] for p in points) / args.step) + 1
    worst = max(p[2] for p in points)
    grid = {}
    for x, y, drop in points:
        cell = (int(x / args.step), int(y / args.step))
        grid[cell] = max(grid.get(cell, 0.0), drop)

    rows = []
    for row in range(height - 1, -1, -1):
        pixels = []
        for column in range(width):
            drop = grid.get((column, row))
            rgb = (255, 255, 255) if drop is None else colour(drop / worst if worst > 0 else 0.0)
            pixels.extend(rgb * args.scale)
        for _ in range(args.scale):
            rows.append(pixels)
    write_png(args.png, width * args.scale, height * args.scale, rows)
    print("%s: worst drop %.2f mV (%.2f%% of %.2f V), %d points" %
          (args.png, worst * 1000, 100 * worst / args.supply, args.supply, len(points)))


if __name__ == "__main__":
    main()
