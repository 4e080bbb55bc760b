#!/usr/bin/env python3
"""Picture of a layout's decap: a PNG of the die in which each pixel shows the share of its area that decap
cells (orange), other standard cells (grey) and macros and pads (dark blue) cover. Fill cells count as empty.
"""

import argparse
import struct
import sys
import zlib

DECAP_PREFIX = "sg13g2_decap_"
FILL_PREFIX = "sg13g2_fill_"


def read_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and words[:1] == ["CLASS"]:
                    classes[name] = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return sizes, classes


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--um-per-pixel", type=float, default=2.5)
    args = parser.parse_args()

    sizes, classes = read_sizes(args.lef)
    units = None
    die = None
    cells = []
    section = False
    statement = ""
    with open(args.def_path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [int(word) for word in text.replace("(", " ").replace(")", " ").split()[1:5]]
                die = numbers
            elif text.startswith("COMPONENTS "):
                section = True
            elif text == "END COMPONENTS":
                break
            elif section:
                statement += " " + text
                if not text.endswith(";"):
                    continue
                words = statement.replace("(", " ( ").replace(")", " ) ").split()
                statement = ""
                if "(" not in words:
                    continue
                at = words.index("(")
                master = words[2]
                if master not in sizes:
                    print(f"decap_map: no LEF size for {master}", file=sys.stderr)
                    sys.exit(1)
                orient = words[at + 4]
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                cells.append((master, int(words[at + 1]) / units, int(words[at + 2]) / units, width, height))
    if units is None or die is None or not cells:
        print(f"decap_map: {args.def_path} has no units, die area or components", file=sys.stderr)
        sys.exit(1)

    scale = args.um_per_pixel
    columns = int((die[2] - die[0]) / units / scale) + 1
    rows = int((die[3] - die[1]) / units / scale) + 1
    layers = {kind: [[0.0] * columns for _ in range(rows)] for kind in ("decap", "cell", "block")}
    counts = {"decap": 0, "cell": 0, "block": 0}
    for master, x, y, width, height in cells:
        if master.startswith(FILL_PREFIX):
            continue
        if master.startswith(DECAP_PREFIX):
            kind = "decap"
        elif classes.get(master, "CORE") == "CORE":
            kind = "cell"
        else:
            kind = "block"
        counts[kind] += 1
        grid = layers[kind]
        x0, x1 = x / scale, (x + width) / scale
        y0, y1 = y / scale, (y + height) / scale
        for row in range(max(0, int(y0)), min(rows, int(y1) + 1)):
            cover_y = min(y1, row + 1) - max(y0, row)
            if cover_y <= 0:
                continue
            for column in range(max(0, int(x0)), min(columns, int(x1) + 1)):
                cover_x = min(x1, column + 1) - max(x0, column)
                if cover_x > 0:
                    grid[row][column] += cover_x * cover_y
    pixels = []
    for row in range(rows - 1, -1, -1):
        line = []
        for column in range(columns):
            decap = min(1.0, layers["decap"][row][column])
            cell = min(1.0 - decap, layers["cell"][row][column])
            block = min(1.0, layers["block"][row][column])
            empty = max(0.0, 1.0 - decap - cell)
            colour = [255 * empty + 245 * decap + 150 * cell, 255 * empty + 130 * decap + 150 * cell,
                      255 * empty + 20 * decap + 150 * cell]
            if block > 0:
                colour = [c * (1 - block) + b * block for c, b in zip(colour, (40, 60, 110))]
            line.extend(int(round(min(255, max(0, c)))) for c in colour)
        pixels.append(line)
    write_png(args.out, columns, rows, pixels)
    print(f"decap_map: {counts['decap']} decap cells, {counts['cell']} other cells, {counts['block']} macros and pads;"
          f" wrote {args.out} ({columns} x {rows} pixels, {scale} um each)")


if __name__ == "__main__":
    main()
