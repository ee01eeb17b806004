# Metal fill of the final GDS

import argparse
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()
start = time.time()

# Fill shapes by layer
# The free area of each layer is cut by a grid of square tiles, and what is
# left narrower than the minimum width is dropped. The tiles keep to the
# kit's fill rules: at most 5 um wide on Metal2 to Metal5 (10 um on
# TopMetal2), at least 1 um wide (5 um), at least 0.42 um (3 um) from other
# fill and from drawn metal. Metal1, TopMetal1, Activ and GatPoly meet their
# density windows without fill.
FILL_DATATYPE = 22
LAYERS = [
    # name, layer, tile, gap between tiles, gap to drawn metal, least width
    ("Metal2", 10, 5.0, 0.5, 0.6, 1.0),
    ("Metal3", 30, 5.0, 0.5, 0.6, 1.0),
    ("Metal4", 50, 5.0, 0.5, 0.6, 1.0),
    ("Metal5", 67, 5.0, 0.5, 0.6, 1.0),
    ("TopMetal2", 134, 10.0, 3.0, 4.9, 5.0),
]

# Read the layout
layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
dbu = layout.dbu
die = top.bbox()
print(f"fill: read {args.gds}, die {die.width() * dbu:.1f} x {die.height() * dbu:.1f} um", flush=True)


def um(value):
    return round(value / dbu)


def fill_layer(name, number, tile, gap, keep, width):
    drawn = db.Region()
    for datatype in (0, 2):
        index = layout.find_layer(number, datatype)
        if index is not None:
            drawn.insert(top.begin_shapes_rec(index))
    drawn.merge()

    # Find the free area
    free = db.Region(die.enlarged(-um(keep), -um(keep))) - drawn.sized(um(keep))

    # Cut it into tiles
    pitch = um(tile + gap)
    tiles = db.Region()
    for x in range(die.left, die.right, pitch):
        for y in range(die.bottom, die.top, pitch):
            tiles.insert(db.Box(x, y, x + um(tile), y + um(tile)))
    filled = (free & tiles).sized(-um(width / 2)).sized(um(width / 2)) & tiles

    top.shapes(layout.layer(number, FILL_DATATYPE)).insert(filled)
    total = (drawn + filled).merged().area()
    print(f"fill: {name} {filled.count()} shapes, density {100.0 * drawn.area() / die.area():.1f}% "
          f"drawn, {100.0 * total / die.area():.1f}% with fill", flush=True)


for spec in LAYERS:
    fill_layer(*spec)

# Write the filled GDS
layout.write(args.out)
print(f"fill: wrote {args.out} in {time.time() - start:.0f} s", flush=True)
