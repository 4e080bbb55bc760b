# Chip fill

import argparse
import math
import multiprocessing
import sys
import time

import klayout.db as db

UM = 1000
GRID = 5


# Round every size to the 5 nm drawing grid. A float sum such as 4.8 + 0.6 truncates to 5399 nm otherwise and
# takes the whole fill pattern off the grid.
def nm(value):
    return int(round(value * UM / GRID)) * GRID


METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
ACTIV = 1
GATPOLY = 5
LAYERS = {"Activ": ACTIV, "GatPoly": GATPOLY, **METALS}
FILLER = 22
DEVICE_LAYERS = [(1, 0), (5, 0), (6, 0), (7, 0), (7, 21), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0),
                 (44, 0), (46, 21)]
WIRING_LAYERS = {8, 10, 30, 50, 67, 126, 134, 19, 29, 49, 66, 125, 133}

# Fill rules of the kit's deck (layout rules 5.6, 5.9 and 5.18)
DEVICE_CLEARANCE = nm(1.2)     # AFil.c 1.1, AFil.d 1.0, AFil.e 1.0, GFil.d 1.1, GFil.e 1.1
DEVICE_GAP = nm(1.0)           # AFil.b 0.42, GFil.c 0.8
DEVICE_MIN_WIDTH = nm(1.4)     # AFil.a1 1.0, GFil.b 0.7
METAL_CLEARANCE = nm(0.5)      # MFil.c 0.42
METAL_GAP = nm(0.6)            # MFil.b 0.42
CELL_CLEARANCE = nm(1.0)

# Activ and GatPoly squares in alternate columns, large then small
DEVICE_SQUARES = [nm(4.6), nm(2.0)]


def shifted(size):
    half = nm((size + METAL_GAP) / UM / 2)
    return [(size, shift) for shift in [(0, 0), (half, half), (half, 0), (0, half)]]


# Metal squares, large then small, after the narrowest piece kept of a cut square (MFil.a1 1.0). The small
# squares go on shifted grids in turn to reach the narrow gaps between wires. Metal5 gets one small grid and
# wider pieces only, to stay under its global maximum of 60%.
METAL_SQUARES = {
    "Metal1": (nm(1.2), [(nm(4.4), (0, 0)), (nm(2.0), (0, 0))]),
    "Metal2": (nm(1.2), [(nm(4.8), (0, 0))] + shifted(nm(2.0)) + shifted(nm(1.2))),
    "Metal3": (nm(1.2), [(nm(3.4), (0, 0))] + shifted(nm(2.0)) + shifted(nm(1.2))),
    "Metal4": (nm(1.2), [(nm(4.2), (0, 0))] + shifted(nm(2.0)) + shifted(nm(1.2))),
    "Metal5": (nm(2.0), [(nm(4.4), (0, 0)), (nm(2.0), (0, 0))]),
}

# A Metal5 tile that the two grids leave under SPARSE_METAL5, where dense wiring leaves only narrow gaps, gets the
# small squares of the lower metals on their shifted grids too, so that its 800 um windows stay over their minimum of 25% while the
# rest of the layer stays under its global maximum
SPARSE_METAL5 = 0.35
SPARSE_METAL5_STAGES = shifted(nm(2.0))[1:] + shifted(nm(1.2))

# Density limits, global and in 800 um windows (AFil.g to AFil.g3, GFil.g, Mn.j, Mn.k, MFil.h, MFil.k)
LIMITS = {
    "Activ": (0.35, 0.55, 0.25, 0.65),
    "GatPoly": (0.15, None, None, None),
    **{name: (0.35, 0.60, 0.25, 0.75) for name in METALS},
}

HARD_PREFIXES = ("RM_IHPSG13", "bondpad", "sg13g2_IOPad", "sg13g2_Corner")
MEMORY_PREFIX = "RM_IHPSG13"
FILL_CELL_PREFIX = "sg13g2_fill_"

# Neighbouring tiles both place the large squares along their common edge and keep the same ones, so the
# squares may reach OVERLAP past the tile. Later stages stay half a gap inside their own tile instead.
OVERLAP = nm(6.0)
SEARCH = nm(20.0)

layout = None
top = None
interior = None
device = None
wiring_cells = None


def load(path, seal_name):
    global layout, top, interior, device, wiring_cells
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

    # Collect device shapes outside the cells, which are the top cell's and the seal ring's
    device = db.Region()
    for layer, datatype in DEVICE_LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        device.insert(top.shapes(index))
        for inst in top.each_inst():
            if inst.cell.name == seal_name:
                device.insert(db.Region(inst.cell.begin_shapes_rec(index)).transformed(inst.cplx_trans))
    device.merge()

    # Find the wiring-only cells, such as vias and the kit's TopMetal fill, which Activ fill may pass under
    wiring_cells = set()
    for cell in layout.each_cell():
        layers = {layout.get_info(index).layer for index in layout.layer_indexes()
                  if not cell.begin_shapes_rec(index).at_end()}
        if layers and layers <= WIRING_LAYERS:
            wiring_cells.add(cell.cell_index())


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
        if inst.cell_index in wiring_cells or name == "sealring":
            continue
        cells.insert(inst.bbox())
        if not name.startswith(FILL_CELL_PREFIX):
            logic.insert(inst.bbox())
        if name.startswith(HARD_PREFIXES):
            hard.insert(inst.bbox())
            if not name.startswith(MEMORY_PREFIX):
                pads.insert(inst.bbox())
    return cells.merged(), logic.merged(), hard.merged(), pads.merged()


def grid(area, width, height, pitch, shift=(0, 0)):
    boxes = db.Region()
    px, py = pitch
    sx, sy = shift
    for y in range(math.ceil((area.bottom - sy) / py) * py + sy, area.top, py):
        for x in range(math.ceil((area.left - sx) / px) * px + sx, area.right, px):
            boxes.insert(db.Box(x, y, x + width, y + height))
    return boxes


def on_grid(box):
    left = -(-box.left // GRID) * GRID
    bottom = -(-box.bottom // GRID) * GRID
    return db.Box(left, bottom, box.right // GRID * GRID, box.top // GRID * GRID)


def largest_box(polygon, min_width):
    best = None
    for mode in (db.Polygon.TD_htrapezoids, db.Polygon.TD_vtrapezoids):
        for piece in polygon.decompose_trapezoids(mode):
            if not piece.is_box():
                continue
            box = on_grid(piece.bbox())
            if min(box.width(), box.height()) >= min_width and (best is None or box.area() > best.area()):
                best = box
    return best


# Return the squares that fit the free space whole, and one rectangle out of each square that does not. A cut
# square is never given a trimmed outline, because its notches and necks broke the fill width and space rules.
def squares(area, free, size, pitch, shift, min_width):
    cells = grid(area, size, size, pitch, shift)
    whole = cells.inside(free)
    if size <= min_width:
        return whole
    cut = (cells - whole) & free
    cut = cut.sized(-(min_width // 2)).sized(min_width // 2) & cut
    best = {}
    for polygon in cut.each():
        box = on_grid(polygon.bbox()) if polygon.is_box() else largest_box(polygon, min_width)
        if box is None or min(box.width(), box.height()) < min_width:
            continue
        # Break ties by position, so that neighbouring tiles keep the same piece
        key = ((box.left - shift[0]) // pitch[0], (box.bottom - shift[1]) // pitch[1])
        rank = (box.area(), box.bottom, box.left)
        if key not in best or rank > best[key][0]:
            best[key] = (rank, box)
    return whole + db.Region([box for _, box in best.values()])


def origin_in(region, tile):
    kept = db.Region()
    for polygon in region.each():
        box = polygon.bbox()
        if tile.left <= box.left < tile.right and tile.bottom <= box.bottom < tile.top:
            kept.insert(box)
    return kept


def fill_tile(tile_coords):
    tile = db.Box(*tile_coords)
    wide = tile.enlarged(OVERLAP, OVERLAP)
    search = tile.enlarged(SEARCH, SEARCH)
    inside = interior & db.Region(search)
    shapes = {}
    coverage = {}
    if inside.is_empty():
        for name, layer in LAYERS.items():
            coverage[name] = (flat(tile, [(layer, 0)]) & db.Region(tile)).area()
        return tile_coords, shapes, coverage
    cells, logic, hard, pads = outlines(search)

    # Place Activ and GatPoly clear of every cell and device shape
    free = inside - cells.sized(DEVICE_CLEARANCE) - (device & db.Region(search)).sized(DEVICE_CLEARANCE)
    activ = db.Region()
    poly = db.Region()
    area = wide
    for size in DEVICE_SQUARES:
        pitch = (2 * (size + DEVICE_GAP), size + DEVICE_GAP)
        placed_activ = squares(area, free, size, pitch, (0, 0), DEVICE_MIN_WIDTH)
        placed_poly = squares(area, free, size, pitch, (size + DEVICE_GAP, 0), DEVICE_MIN_WIDTH)
        free -= (placed_activ + placed_poly).sized(DEVICE_GAP)
        activ += placed_activ
        poly += placed_poly
        free &= db.Region(tile.enlarged(-DEVICE_GAP // 2, -DEVICE_GAP // 2))
        area = tile
    shapes[(ACTIV, FILLER)] = origin_in(activ, tile)
    shapes[(GATPOLY, FILLER)] = origin_in(poly, tile)
    for name, layer in (("Activ", ACTIV), ("GatPoly", GATPOLY)):
        coverage[name] = ((flat(tile, [(layer, 0)]) + shapes[(layer, FILLER)]) & db.Region(tile)).area()

    # Fill each metal around its drawn shapes
    for name, layer in METALS.items():
        drawn = flat(search, [(layer, 0)])
        marks = flat(search, [(layer, datatype) for datatype in (2, 25, 29)])
        keepout = hard.sized(CELL_CLEARANCE)
        # Fill Metal5 over the memories too, which draw nothing there but the grid's straps
        if name == "Metal5":
            keepout = pads.sized(CELL_CLEARANCE)
        # Fill Metal1 over the fill cells only, between their rails
        if name == "Metal1":
            keepout = keepout + logic
        free = inside - (drawn + marks).sized(METAL_CLEARANCE) - keepout
        pieces = db.Region()
        area = wide
        min_width, stages = METAL_SQUARES[name]
        for size, shift in stages:
            pitch = (size + METAL_GAP, size + METAL_GAP)
            placed = squares(area, free, size, pitch, shift, min_width)
            free -= placed.sized(METAL_GAP)
            pieces += placed
            free &= db.Region(tile.enlarged(-METAL_GAP // 2, -METAL_GAP // 2))
            area = tile
        if name == "Metal5" and ((drawn + pieces) & db.Region(tile)).area() < SPARSE_METAL5 * tile.area():
            for size, shift in SPARSE_METAL5_STAGES:
                pitch = (size + METAL_GAP, size + METAL_GAP)
                placed = squares(tile, free, size, pitch, shift, min_width)
                free -= placed.sized(METAL_GAP)
                pieces += placed
        pieces = origin_in(pieces, tile)
        shapes[(layer, FILLER)] = pieces
        coverage[name] = ((drawn + pieces) & db.Region(tile)).area()
    return tile_coords, {key: [polygon.bbox() for polygon in region.each()] for key, region in shapes.items()}, \
        coverage


# Cut the die at the tile pitch and also where the last density window starts, so that every window of the
# kit's density rules is a whole number of tiles
def edges(low, high, step, window):
    return sorted(set(range(low, high, step)) | {high - window, high})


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
    step = nm(args.tile)
    window = nm(args.window)
    xs = edges(die.left, die.right, step, window)
    ys = edges(die.bottom, die.top, step, window)
    tiles = [(x0, y0, x1, y1) for y0, y1 in zip(ys, ys[1:]) for x0, x1 in zip(xs, xs[1:])]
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
    coverage = {coords: tile_coverage for coords, _, tile_coverage in results}
    for _, shapes, _ in results:
        for (layer, datatype), boxes in shapes.items():
            target = top.shapes(layout.layer(layer, datatype))
            for box in boxes:
                target.insert(box)
            added[(layer, datatype)] = added.get((layer, datatype), 0) + sum(box.area() for box in boxes)
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(args.output, options)
    print(f"fill: wrote {args.output}, {time.time() - start:.0f} s", flush=True)

    # Estimate the density of each layer, over the die and in the rules' windows
    die_area = die.width() * die.height()
    for (layer, datatype), area in sorted(added.items()):
        print(f"fill: layer {layer}/{datatype} adds {area / UM / UM:,.0f} um2, "
              f"{100.0 * area / die_area:.2f}% of the die", flush=True)
    corners = [(x, y) for x in xs[:-1] for y in ys[:-1]
               if x + window <= die.right and y + window <= die.top
               and ((x - die.left) % (window // 2) == 0 or x == die.right - window)
               and ((y - die.bottom) % (window // 2) == 0 or y == die.top - window)]
    misses = []
    for name, (global_min, global_max, window_min, window_max) in LIMITS.items():
        overall = sum(tile.get(name, 0) for tile in coverage.values()) / die_area
        ratios = []
        for wx, wy in corners:
            area = sum(tile.get(name, 0) for (x0, y0, x1, y1), tile in coverage.items()
                       if wx <= x0 and x1 <= wx + window and wy <= y0 and y1 <= wy + window)
            ratios.append((area / (window * window), wx / UM, wy / UM))
        low, high = min(ratios), max(ratios)
        print(f"fill: {name} global {100.0 * overall:.2f}%, lowest window {100.0 * low[0]:.1f}% at "
              f"({low[1]:.0f}, {low[2]:.0f}) um, highest {100.0 * high[0]:.1f}% at "
              f"({high[1]:.0f}, {high[2]:.0f}) um", flush=True)
        if overall < global_min or (global_max is not None and overall > global_max):
            misses.append(f"{name} global {100.0 * overall:.2f}%")
        if window_min is not None and low[0] < window_min:
            misses.append(f"{name} window {100.0 * low[0]:.1f}%")
        if window_max is not None and high[0] > window_max:
            misses.append(f"{name} window {100.0 * high[0]:.1f}%")
    print(f"fill: done in {time.time() - start:.0f} s", flush=True)
    if misses:
        print(f"fill: outside the density limits: {', '.join(misses)}", flush=True)
        sys.exit(1)


if __name__ == "__main__":
    main()
