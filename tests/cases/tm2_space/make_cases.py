#!/usr/bin/env python3
"""Writes the TopMetal2 space check's GDS cases into a folder: python3 make_cases.py OUT.

Each case is a top cell "t" with TopMetal2 drawing (134/0) lines; lengths and spaces in um.
"""

import sys
from pathlib import Path

import klayout.db as db

TM2 = (134, 0)
TM2_FILL = (134, 22)


def write(folder, name, boxes, sub_boxes=(), placements=(), layers=None):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("t")
    for (layer, datatype), box in boxes:
        top.shapes(layout.layer(layer, datatype)).insert(db.DBox(*box))
    if sub_boxes:
        sub = layout.create_cell("line")
        for (layer, datatype), box in sub_boxes:
            sub.shapes(layout.layer(layer, datatype)).insert(db.DBox(*box))
        for x, y in placements:
            top.insert(db.DCellInstArray(sub.cell_index(), db.DTrans(db.DVector(x, y))))
    layout.write(str(folder / f"{name}.gds"))


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    # Two 10 um lines over 200 um, 3 um apart, like the core ring's sides in release 3.0's layout: one marker at
    # (100, 11.5)
    write(folder, "wide_3um", [(TM2, (0, 0, 200, 10)), (TM2, (0, 13, 200, 23))])
    # The same at the rule's 5.0 um
    write(folder, "wide_5um", [(TM2, (0, 0, 200, 10)), (TM2, (0, 15, 200, 25))])
    # Just under the rule: 4.99 um apart
    write(folder, "wide_4p99um", [(TM2, (0, 0, 200, 10)), (TM2, (0, 14.99, 200, 24.99))])
    # Lines exactly 5.0 um wide are not wider than 5.0 um: only the plain 2.0 um space applies
    write(folder, "width_5um", [(TM2, (0, 0, 200, 5)), (TM2, (0, 8, 200, 13))])
    # Lines 5.01 um wide are
    write(folder, "width_5p01um", [(TM2, (0, 0, 200, 5.01)), (TM2, (0, 8.01, 200, 13.02))])
    # One wide line suffices: a 2.2 um stripe 3 um beside a 10 um line
    write(folder, "wide_beside_narrow", [(TM2, (0, 0, 200, 10)), (TM2, (0, 13, 200, 15.2))])
    # Two narrow lines 3 um apart: no marker
    write(folder, "narrow_3um", [(TM2, (0, 0, 200, 2.2)), (TM2, (0, 5.2, 200, 7.4))])
    # A parallel run of exactly 50 um: no marker; 51 um: one
    write(folder, "run_50um", [(TM2, (0, 0, 100, 10)), (TM2, (50, 13, 150, 23))])
    write(folder, "run_51um", [(TM2, (0, 0, 100, 10)), (TM2, (49, 13, 149, 23))])
    # Fill (datatype 22) is not TopMetal2 drawing
    write(folder, "fill_beside", [(TM2, (0, 0, 200, 10)), (TM2_FILL, (0, 13, 200, 23))])
    # Lines in a subcell placed twice, 3 um between the placements: the check reads through the hierarchy
    write(folder, "hierarchy_3um", [], sub_boxes=[(TM2, (0, 0, 200, 10))], placements=[(0, 0), (0, 13)])
    # No TopMetal2 drawing at all, only TopMetal1 (126/0)
    write(folder, "no_tm2", [((126, 0), (0, 0, 200, 10))])


if __name__ == "__main__":
    main()
