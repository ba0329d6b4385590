#!/usr/bin/env python3
# ===========================================================================
# layout_image.py : PNG of a routed GDS, signal layers only
# ===========================================================================
"""Draw the M2 to M7 shapes of a GDS as a PNG.

Usage:
    layout_image.py OUT.png LAYOUT.gds [WIDTH HEIGHT]

Run with a Python that has the klayout module ($PYTHON_EXE). Each layer
gets one colour: M2 blue, M3 green, M4 red, M5 ochre, M6 violet and M7
teal. Supply straps on M8 and M9 and the device layers are hidden.
"""
import sys

import klayout.lay as lay

COLORS = {20: 0x3060C0, 30: 0x30A030, 40: 0xC03030, 50: 0xC09000, 60: 0x8030C0, 70: 0x00A0A0}


def main(argv):
    if len(argv) not in (3, 5):
        sys.exit(__doc__)
    width, height = (int(argv[3]), int(argv[4])) if len(argv) == 5 else (2000, 800)
    view = lay.LayoutView()
    view.load_layout(argv[2], True)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-visible", "false")
    view.set_config("grid-visible", "false")
    shown = 0
    layers = view.begin_layers()
    while not layers.at_end():
        properties = layers.current()
        source = properties.source.split("@")[0]
        number, _, datatype = source.partition("/")
        visible = number.isdigit() and int(number) in COLORS and datatype == "0"
        properties.visible = visible
        if visible:
            color = COLORS[int(number)]
            properties.fill_color = color
            properties.frame_color = color
            properties.dither_pattern = 1
            shown += 1
        view.set_layer_properties(layers, properties)
        layers.next()
    if not shown:
        sys.exit(f"layout_image: no signal layer of {argv[2]} found")
    view.zoom_fit()
    view.save_image(argv[1], width, height)


if __name__ == "__main__":
    main(sys.argv)
