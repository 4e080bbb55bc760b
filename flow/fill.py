# Chip fill

import argparse
import multiprocessing
import sys
import time

import klayout.db as db

UM = 1000

DEVICE_LAYERS = [(1, 0), (5, 0), (6, 0), (7, 0), (7, 21), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0),
                 (44, 0), (46, 21)]
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
FILLER = 22

# Kit rules, from the layout rules' fill tables (AFil, GFil, MFil)
ACTIV_WIDTH = 4.4
ACTIV_HEIGHT = 4.2         # AFil.a 5.0 at most
ACTIV_CLEARANCE = 1.2      # AFil.c 1.1 to GatPoly and Cont, AFil.d 1.0 to NWell
POLY_WIDTH = 4.4
POLY_HEIGHT = 4.2          # GFil.c 0.8 between the rows
POLY_OFFSET = 5.5          # 1.1 beside the Activ fill, as GFil.d asks of drawn Activ
DEVICE_PITCH = (11.0, 5.0)
METAL_CLEARANCE = 0.5      # MFil.c 0.42
METAL_MIN_WIDTH = 2.0
METAL_MIN_AREA = 4.0
METAL_GAP = 0.6
CELL_CLEARANCE = 1.0

# Fill square on each metal, smaller on Metal3 and Metal4 to stay under their global maximum of 60%
METAL_SQUARE = {"Metal1": 4.4, "Metal2": 4.8, "Metal3": 3.4, "Metal4": 4.2, "Metal5": 4.4}

HARD_PREFIXES = ("RM_IHPSG13", "bondpad", "sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner")
MEMORY_PREFIX = "RM_IHPSG13"
FILL_CELL_PREFIX = "sg13g2_fill_"

layout = None
top = None
interior = None


def load(path, seal_name):
    global layout, top, interior
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    seal = layout.cell(seal_name)
    if seal is None:
        raise SystemExit(f"fill: no cell {seal_name} in {path}")
    edge = db.Region(seal.begin_shapes_rec(layout.layer(39, 0))).merged()
    holes = [list(polygon.each_point_hole(0)) for polygon in edge.each() if polygon.holes() > 0]
    if len(holes) != 1:
        raise SystemExit(f"fill: the seal ring has {len(holes)} inner edges, expected one")
    inner = db.Polygon(holes[0]).bbox()
    interior = db.Region(inner.enlarged(-5 * UM, -5 * UM))


def flat(box, pairs):
    region = db.Region()
    for layer, datatype in pairs:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region.insert(db.RecursiveShapeIterator(layout, top, index, box, False))
    return region.merged()


def outlines(box):
    cells = db.Region()
    logic = db.Region()
    hard = db.Region()
    pads = db.Region()
    for inst in top.each_overlapping_inst(box):
        name = inst.cell.name
        if name.lower().startswith("via") or name == "sealring":
            continue
        cells.insert(inst.bbox())
        if not name.startswith(FILL_CELL_PREFIX):
            logic.insert(inst.bbox())
        if name.startswith(HARD_PREFIXES):
            hard.insert(inst.bbox())
            if not name.startswith(MEMORY_PREFIX):
                pads.insert(inst.bbox())
    return cells.merged(), logic.merged(), hard.merged(), pads.merged()


def grid(tile, width, height, pitch, shift=(0.0, 0.0)):
    boxes = db.Region()
    px, py = int(pitch[0] * UM), int(pitch[1] * UM)
    w, h = int(width * UM), int(height * UM)
    sx, sy = int(shift[0] * UM), int(shift[1] * UM)
    x0 = (tile.left // px) * px
    y0 = (tile.bottom // py) * py
    for y in range(y0, tile.top, py):
        for x in range(x0, tile.right, px):
            if tile.left <= x < tile.right and tile.bottom <= y < tile.top:
                boxes.insert(db.Box(x + sx, y + sy, x + sx + w, y + sy + h))
    return boxes


def fill_tile(tile_coords):
    tile = db.Box(*tile_coords)
    search = tile.enlarged(10 * UM, 10 * UM)
    inside = interior & db.Region(search)
    if inside.is_empty():
        coverage = {name: (flat(search, [(layer, 0)]) & db.Region(tile)).area() for name, layer in METALS.items()}
        return tile_coords, {}, coverage
    cells, logic, hard, pads = outlines(search)
    shapes = {}

    # Place Activ and GatPoly fill clear of every cell and device shape
    blocked = cells.sized(int(ACTIV_CLEARANCE * UM)) + flat(search, DEVICE_LAYERS).sized(int(ACTIV_CLEARANCE * UM))
    free = inside - blocked
    shapes[(1, FILLER)] = grid(tile, ACTIV_WIDTH, ACTIV_HEIGHT, DEVICE_PITCH).inside(free)
    shapes[(5, FILLER)] = grid(tile, POLY_WIDTH, POLY_HEIGHT, DEVICE_PITCH, (POLY_OFFSET, 0.0)).inside(free)

    # Fill each metal in squares, cut to the free space and opened to the minimum width
    coverage = {}
    for name, layer in METALS.items():
        drawn = flat(search, [(layer, datatype) for datatype in (0, 2, 25, 29)])
        keepout = hard.sized(int(CELL_CLEARANCE * UM))
        # Fill Metal5 over the memories too, which draw nothing there but the grid's straps
        if name == "Metal5":
            keepout = pads.sized(int(CELL_CLEARANCE * UM))
        # Fill Metal1 over the fill cells only, between their rails
        if name == "Metal1":
            keepout = keepout + logic
        free = inside - drawn.sized(int(METAL_CLEARANCE * UM)) - keepout
        square = METAL_SQUARE[name]
        pitch = square + METAL_GAP
        half = int(METAL_MIN_WIDTH * UM / 2)
        pieces = (grid(tile, square, square, (pitch, pitch)) & free).sized(-half).sized(half) & free
        pieces = pieces.with_area(int(METAL_MIN_AREA * UM * UM), None, False)
        shapes[(layer, FILLER)] = pieces
        total = (drawn + pieces).merged() & db.Region(tile)
        coverage[name] = total.area()
    return tile_coords, {key: list(region.each()) for key, region in shapes.items()}, coverage


def main():
    parser = argparse.ArgumentParser(description="Activ, GatPoly and Metal1 to Metal5 fill of the chip GDS")
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--seal", default="sealring")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--tile", type=float, default=100.0)
    parser.add_argument("--window", type=float, default=800.0)
    args = parser.parse_args()

    start = time.time()
    load(args.input, args.seal)
    die = top.bbox()
    step = int(args.tile * UM)
    tiles = [(x, y, min(x + step, die.right), min(y + step, die.top))
             for y in range(die.bottom, die.top, step) for x in range(die.left, die.right, step)]
    print(f"fill: {top.name}, die {die.width() / UM:.1f} x {die.height() / UM:.1f} um, {len(tiles)} tiles, "
          f"{args.threads} processes", flush=True)

    # Fill the tiles side by side
    results = []
    with multiprocessing.Pool(args.threads, initializer=load, initargs=(args.input, args.seal)) as pool:
        for count, result in enumerate(pool.imap_unordered(fill_tile, tiles), 1):
            results.append(result)
            if count % 100 == 0 or count == len(tiles):
                print(f"fill: {count} of {len(tiles)} tiles, {time.time() - start:.0f} s", flush=True)

    # Write the shapes into the top cell
    added = {}
    for _, shapes, _ in results:
        for (layer, datatype), polygons in shapes.items():
            target = top.shapes(layout.layer(layer, datatype))
            for polygon in polygons:
                target.insert(polygon)
                added[(layer, datatype)] = added.get((layer, datatype), 0) + polygon.area()
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(args.output, options)

    # Report fill area and the estimated metal coverage of each window
    die_area = die.width() * die.height()
    for (layer, datatype), area in sorted(added.items()):
        print(f"fill: layer {layer}/{datatype} adds {area / UM / UM:,.0f} um2, "
              f"{100.0 * area / die_area:.2f}% of the die", flush=True)
    window = int(args.window * UM)
    failed = False
    for name in METALS:
        worst = None
        for wy in range(die.bottom, die.top - window + 1, window // 2):
            for wx in range(die.left, die.right - window + 1, window // 2):
                area = sum(coverage[name] for coords, _, coverage in results
                           if wx <= coords[0] and coords[2] <= wx + window
                           and wy <= coords[1] and coords[3] <= wy + window)
                ratio = area / (window * window)
                if worst is None or ratio < worst[0]:
                    worst = (ratio, wx / UM, wy / UM)
        overall = sum(coverage[name] for _, _, coverage in results) / die_area
        print(f"fill: {name} global {100.0 * overall:.1f}%", flush=True)
        failed = failed or not 0.35 <= overall <= 0.60
        print(f"fill: {name} lowest window {100.0 * worst[0]:.1f}% at ({worst[1]:.0f}, {worst[2]:.0f}) um",
              flush=True)
        failed = failed or worst[0] < 0.25
    print(f"fill: wrote {args.output} in {time.time() - start:.0f} s", flush=True)
    if failed:
        print("fill: a metal misses 35 to 60% overall or 25% in a window", flush=True)
        sys.exit(1)


if __name__ == "__main__":
    main()
