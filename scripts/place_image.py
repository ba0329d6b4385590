#!/usr/bin/env python3
# ===========================================================================
# place_image.py : PNG of a placed DEF
# ===========================================================================
"""Draw a placed DEF as a PNG.

Usage:
    place_image.py OUT.png PLACED.def [SLICE.lef ...]

The OpenROAD GUI on this machine writes no image file (GUI-0078), so the
picture is drawn here from the DEF and the LEF sizes: slices light blue,
memories dark blue, the pass-through cells orange, other cells grey and
pins red.
"""

import os
import re
import struct
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402

WIDTH = 2400
COLORS = {
    "background": (255, 255, 255),
    "die": (40, 40, 40),
    "slice": (190, 215, 240),
    "memory": (40, 70, 160),
    "cell": (120, 120, 120),
    "stage": (240, 140, 0),
    "pin": (210, 0, 0),
}


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        handle.write(chunk(b"IEND", b""))


def main():
    png, def_file, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    all_lefs = sorted(os.path.join(platform, name) for name in os.listdir(platform)
                      if re.match(r"asap7sc7p5t_28_\w+_1x_.*\.lef$|fakeram.*\.lef$", name))
    macros = check_floorplan.read_lef(all_lefs + lefs)
    design = check_floorplan.read_def(def_file)

    x0, y0, x1, y1 = design["die"]
    scale = (WIDTH - 20) / (x1 - x0)
    height = int((y1 - y0) * scale) + 20
    pixels = bytearray(COLORS["background"] * (WIDTH * height))

    def fill(box, color, frame=False):
        bx0 = int((box[0] - x0) * scale) + 10
        bx1 = max(bx0 + 1, int((box[2] - x0) * scale) + 10)
        by0 = height - 10 - int((box[3] - y0) * scale)
        by1 = max(by0 + 1, height - 10 - int((box[1] - y0) * scale))
        for row in range(max(by0, 0), min(by1, height)):
            for column in range(max(bx0, 0), min(bx1, WIDTH)):
                if frame and bx0 < column < bx1 - 1 and by0 < row < by1 - 1:
                    continue
                offset = (row * WIDTH + column) * 3
                pixels[offset:offset + 3] = bytes(color)

    fill((x0, y0, x1, y1), COLORS["die"], frame=True)
    cells = []
    for name, part in design["components"].items():
        info = macros.get(part["master"])
        if info is None or part["status"] == "UNPLACED" or part["master"].startswith("TAPCELL"):
            continue
        box = check_floorplan.box(part, macros)
        if part["master"] == "orthosie_slice":
            fill(box, COLORS["slice"])
        elif info["class"] == "BLOCK":
            fill(box, COLORS["memory"])
        else:
            cells.append((name, box))
    for name, box in cells:
        stage = re.match(r"u_cube_(stage|relay)", name)
        fill(box, COLORS["stage"] if stage else COLORS["cell"])
    for pin in design["pins"].values():
        if pin["x"] is not None:
            fill((pin["x"] - 0.4, pin["y"] - 0.4, pin["x"] + 0.4, pin["y"] + 0.4), COLORS["pin"])

    write_png(png, pixels, WIDTH, height)
    print("wrote", png)


if __name__ == "__main__":
    main()
