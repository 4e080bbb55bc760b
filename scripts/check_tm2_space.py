#!/usr/bin/env python3
"""TopMetal2 space beside wide lines in a GDS: the kit's recommended rule TM2.bR.

The rule (IHP SG13G2 layout rules, TopMetal2 section): the space between TopMetal2 lines is at least 5.0 um where
at least one of them is wider than 5.0 um and their parallel run is more than 50.0 um. Sign-off's DRC runs the
kit's deck with its recommended rules, this one among them, but the deck's form of it, a separation check of
TopMetal2 against its own wide part, reports nothing for two 10 um lines 3 um apart over 200 um
(runs/18-release-3.3.rst), so this check measures the rule itself.

TopMetal2 drawing (GDS layer 134, datatype 0) is read through the whole hierarchy and merged. The wide part is what
survives shrinking every shape by half the width limit and growing it back, so a line exactly 5.0 um wide is not
wide. Every space under 5.0 um between edges that face each other over a projection of more than 50.0 um is a
marker when one of its two edges runs along a wide part for more than 50.0 um. Notches within one merged shape
count as spaces, as in the kit's space rules. Fill (datatype 22) is not TopMetal2 drawing and is not read.

Each marker is printed with the centre of its edge pair's box, in um. Exit 0 when there is no marker, 1 when there
is one or more, 2 when the check cannot run (a missing or unreadable file, no such top cell, no TopMetal2 drawing).
"""

import argparse
import sys
from pathlib import Path

TM2_DRAWING = (134, 0)
SPACE_UM = 5.0
WIDTH_UM = 5.0
RUN_UM = 50.0


def fail(text):
    print(f"check_tm2_space: cannot run: {text}")
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds", help="GDS file")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--threads", type=int, default=1, help="threads for the region operations")
    parser.add_argument("--out", help="also write the result to this file")
    args = parser.parse_args()

    try:
        import klayout.db as db
    except ImportError as error:
        fail(f"no klayout module ({error})")

    path = Path(args.gds)
    if not path.is_file():
        fail(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except Exception as error:  # the reader's own message says what is wrong with the file
        fail(f"{path} is not readable as GDS: {error}")
    if not layout.has_cell(args.top):
        fail(f"{path} has no cell {args.top}")
    top = layout.cell(args.top)
    layer = layout.find_layer(*TM2_DRAWING)
    if layer is None:
        fail(f"{path} has no TopMetal2 drawing layer {TM2_DRAWING[0]}/{TM2_DRAWING[1]}")

    dbu = layout.dbu
    space = round(SPACE_UM / dbu)
    half_width = round(WIDTH_UM / 2 / dbu)
    run = round(RUN_UM / dbu)

    metal = db.Region(top.begin_shapes_rec(layer))
    metal.threads = args.threads
    metal.merge()
    if metal.is_empty():
        fail(f"{args.top} has no TopMetal2 drawing")
    wide = metal.sized(-half_width).sized(half_width)
    wide.merge()
    wide_edges = wide.edges()
    wide_edges.merge()

    # Spaces under the limit whose edges face each other over more than the run; the projection limit is exclusive
    pairs = metal.space_check(space, False, db.Region.Euclidian, None, run + 1, None)

    def along_wide(edge):
        overlap = db.Edges([edge]) & wide_edges
        return overlap.length() > run

    markers = []
    for pair in pairs.each():
        if along_wide(pair.first) or along_wide(pair.second):
            box = pair.bbox()
            centre = box.center()
            distance = pair.distance() * dbu
            length = max(pair.first.length(), pair.second.length()) * dbu
            markers.append((centre.x * dbu, centre.y * dbu, distance, length))
    markers.sort()

    lines = [
        f"TopMetal2 drawing of {args.top} in {path}: {metal.count()} merged shapes, {wide.count()} wide parts",
        f"rule: space >= {SPACE_UM} um beside a line wider than {WIDTH_UM} um over a run of more than {RUN_UM} um",
    ]
    for x, y, distance, length in markers:
        lines.append(f"marker TM2.bR at ({x:.2f}, {y:.2f}) um: space {distance:.3f} um over {length:.2f} um")
    verdict = "PASS" if not markers else "FAIL"
    lines.append(f"TM2.bR: {len(markers)} marker(s): {verdict}")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        Path(args.out).write_text(text)
    return 0 if not markers else 1


if __name__ == "__main__":
    sys.exit(main())
