#!/usr/bin/env python3
"""Picture of a window of a chip GDS on TopMetal1 (blue), TopMetal2 (red) and TopVia2 (green), for the core ring.

    python3 scripts/ring_picture.py GDS OUT.png [--box X0 Y0 X1 Y1] [--size W H]

The box is in um (default: 100 by 80 um over the middle of the ring's bottom sides). Run it with a Python that has
KLayout's module with its layout views (klayout.lay).
"""

import argparse

import klayout.db as db
import klayout.lay as lay

LAYERS = [(126, 0, 0x3060FF, 5, "TopMetal1"), (134, 0, 0xFF4040, 3, "TopMetal2"), (133, 0, 0x20A020, 3, "TopVia2")]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--box", type=float, nargs=4, default=[1200.0, 300.0, 1300.0, 380.0])
    parser.add_argument("--size", type=int, nargs=2, default=[800, 640])
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds)
    view.max_hier()
    view.clear_layers()
    for layer, datatype, color, pattern, name in LAYERS:
        node = lay.LayerPropertiesNode()
        node.source = f"{layer}/{datatype}@1"
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = pattern
        node.name = name
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.zoom_box(db.DBox(*args.box))
    view.save_image(args.out, *args.size)


if __name__ == "__main__":
    main()
