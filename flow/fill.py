# Metal fill of the final GDS

import argparse
import time

import klayout.db as db

# The kit's filler fills only inside the holes of EdgeSeal, and the block
# has no seal ring. It therefore runs on a copy of the layout with a frame on
# EdgeSeal around the die, and only its fill cells are taken back.
EDGE_SEAL = (39, 0)
DIE_AREA = (189, 4)
TRANS = (26, 0)
FILL_DATATYPE = 22
NO_FILL_DATATYPE = 23
FILL_LAYERS = {
    "Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
    "TopMetal1": 126, "TopMetal2": 134,
}

# Tiles of our own
# The kit's 1 um squares fit only into a few of the gaps between the routes
# on Metal2 to Metal5, so these layers get tiles instead. The free area of
# each layer is cut by a grid of square tiles, and what is left narrower than
# the least width is dropped. Tiles keep to the kit's fill rules: at most
# 5 um and at least 1 um wide, at least 0.42 um from other fill and from
# drawn metal.
TILES = {
    # layer: tile, gap between tiles, gap to drawn metal, least width, least space
    "Metal2": (5.0, 0.5, 0.6, 1.0, 0.42),
    "Metal3": (5.0, 0.5, 0.6, 1.0, 0.42),
    "Metal4": (5.0, 0.5, 0.6, 1.0, 0.42),
    "Metal5": (5.0, 0.5, 0.6, 1.0, 0.42),
}

parser = argparse.ArgumentParser()
parser.add_argument("step", choices=["mark", "merge"])
parser.add_argument("--gds", required=True, help="layout without fill")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--margin", type=float, required=True, help="um from the die edge to the fill")
parser.add_argument("--macros", nargs="*", default=[], help="cells whose own layers get no fill")
parser.add_argument("--macro-margin", type=float, default=1.0, help="um from a macro's outline to the fill")
parser.add_argument("--tiles", nargs="*", default=[], choices=sorted(TILES), help="layers that get our own tiles")
parser.add_argument("--fill", help="the kit filler's output, for merge")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--tile-keep", type=float, help="um from drawn metal to the tiles, in place of the table's")
args = parser.parse_args()
start = time.time()


def read(path):
    layout = db.Layout()
    layout.read(path)
    if not layout.has_cell(args.top):
        raise SystemExit(f"fill: FAIL, {path} has no cell {args.top}")
    print(f"fill: read {path}", flush=True)
    return layout


def um(value):
    return round(value / layout.dbu)


def indices(number):
    return [index for index in layout.layer_indexes() if layout.get_info(index).layer == number]


# Read the layout
layout = read(args.gds)
top = layout.cell(args.top)
outline = layout.find_layer(*DIE_AREA)
die = db.Box() if outline is None else top.bbox(outline)
if die.empty():
    raise SystemExit(f"fill: FAIL, no die outline on layer {DIE_AREA[0]}/{DIE_AREA[1]} in {args.top}")
region = die.enlarged(-um(args.margin), -um(args.margin))
print(f"fill: die {die.width() * layout.dbu:.2f} x {die.height() * layout.dbu:.2f} um, "
      f"fill {args.margin:g} um inside its edge", flush=True)
for name in args.macros:
    if not layout.has_cell(name):
        raise SystemExit(f"fill: FAIL, no macro {name} in {args.gds}")

if args.step == "mark":
    edge_seal = layout.layer(*EDGE_SEAL)
    if not top.bbox(edge_seal).empty():
        raise SystemExit(f"fill: FAIL, {args.gds} already has shapes on EdgeSeal")

    # Put no-fill boxes in place of the macros
    # The kit's filler flattens everything, and the SRAMs alone hold most of
    # the shapes on Metal1 to Metal4. In this copy each macro is emptied and
    # gets a no-fill box over its outline on every fill layer that it draws,
    # so the fill keeps off the macro's own layers and covers the others.
    for name in args.macros:
        macro = layout.cell(name)
        box = macro.bbox().enlarged(um(args.macro_margin), um(args.macro_margin))
        drawn = [layer for layer, number in FILL_LAYERS.items()
                 if any(not macro.bbox(index).empty() for index in indices(number))]
        macro.prune_subcells()
        macro.clear()
        for layer in drawn:
            macro.shapes(layout.layer(FILL_LAYERS[layer], NO_FILL_DATATYPE)).insert(box)
        print(f"fill: {name} keeps fill off {' '.join(drawn)}", flush=True)

    # Leave the tiled layers to the merge
    # Their drawing is removed from the copy, which saves the filler most of
    # its time, and a no-fill box over the die keeps it off them.
    for layer in args.tiles:
        for index in indices(FILL_LAYERS[layer]):
            layout.clear_layer(index)
        top.shapes(layout.layer(FILL_LAYERS[layer], NO_FILL_DATATYPE)).insert(die)
    print(f"fill: the kit's filler skips {' '.join(args.tiles) or 'no layer'}", flush=True)

    # Draw the frame
    frame = db.Region(die.enlarged(um(1), um(1))) - db.Region(region)
    top.shapes(edge_seal).insert(frame)

else:
    # Copy the fill cells and their placements
    # Every cell that the filler added is a fill pattern placed in the top
    # cell, and nothing else is taken from its output.
    if not args.fill:
        raise SystemExit("fill: FAIL, merge needs --fill")
    filled = read(args.fill)
    filled_top = filled.cell(args.top)
    known = {cell.name for cell in layout.each_cell()}
    cells = {}
    for instance in filled_top.each_inst():
        cell = instance.cell
        if cell.name in known:
            continue
        if cell.child_instances():
            raise SystemExit(f"fill: FAIL, the filler added {cell.name}, which holds other cells")
        if cell.name not in cells:
            target = layout.create_cell(cell.name)
            target.copy_shapes(cell)
            cells[cell.name] = target.cell_index()
        array = instance.cell_inst.dup()
        array.cell_index = cells[cell.name]
        top.insert(array)
    if not cells:
        raise SystemExit(f"fill: FAIL, {args.fill} holds no fill from the kit's filler")

    # Count the kit's fill
    # Each cell's shapes are multiplied by its placements, which is quicker
    # than a flat count.
    placements = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        for instance in layout.cell(index).each_inst() if placements.get(index) else ():
            placements[instance.cell_index] = placements.get(instance.cell_index, 0) + placements[index] * instance.size()
    for layer, number in FILL_LAYERS.items():
        index = layout.find_layer(number, FILL_DATATYPE)
        count = 0 if index is None else sum(layout.cell(cell).shapes(index).size() * times
                                            for cell, times in placements.items())
        print(f"fill: {layer:<10} {count} shapes from the kit's filler", flush=True)

    # Find the area open to tiles
    # Tiles keep off the macros' outlines on the layers that the macros
    # draw, and the SRAMs' own shapes are left out of the search.
    if args.tiles and not top.bbox(layout.layer(*TRANS)).empty():
        raise SystemExit("fill: FAIL, the tiles do not keep off TRANS, which the layout has")
    macros = [layout.cell(name) for name in args.macros]
    places = {name: [] for name in args.macros}
    for instance in top.each_inst():
        if instance.cell.name in places:
            places[instance.cell.name].append(instance.bbox())
    open_area = {}
    for layer in args.tiles:
        keep_out = db.Region()
        for macro in macros:
            if any(not macro.bbox(index).empty() for index in indices(FILL_LAYERS[layer])):
                for box in places[macro.name]:
                    keep_out.insert(box.enlarged(um(args.macro_margin), um(args.macro_margin)))
        open_area[layer] = db.Region(region) - keep_out

    # Draw the tiles
    # Work is split into squares of whole tile pitches, so that no tile is
    # cut at a square's edge.
    for layer in args.tiles:
        tile, gap, keep, width, space = TILES[layer]
        if args.tile_keep is not None:
            keep = max(args.tile_keep, space)
        number = FILL_LAYERS[layer]
        pitch = um(tile + gap)
        grid = db.Region()
        for x in range(region.left - (region.left - die.left) % pitch, region.right, pitch):
            for y in range(region.bottom - (region.bottom - die.bottom) % pitch, region.top, pitch):
                grid.insert(db.Box(x, y, x + um(tile), y + um(tile)))

        processor = db.TilingProcessor()
        processor.threads = args.threads
        processor.dbu = layout.dbu
        processor.frame = die.to_dtype(layout.dbu)
        processor.tile_origin(die.left * layout.dbu, die.bottom * layout.dbu)
        processor.tile_size(50 * pitch * layout.dbu, 50 * pitch * layout.dbu)
        processor.tile_border(2 * keep, 2 * keep)
        drawn = []
        for index in indices(number):
            if layout.get_info(index).datatype in (0, 2, FILL_DATATYPE):
                shapes = top.begin_shapes_rec(index)
                shapes.unselect_cells([macro.cell_index() for macro in macros])
                processor.input(f"drawn{index}", shapes)
                drawn.append(f"drawn{index}")
        processor.input("grid", grid)
        processor.input("area", open_area[layer])
        processor.var("keep", um(keep))
        processor.var("half", um(width / 2))
        tiles = db.Region()
        processor.output("tiles", tiles)
        blocked = " + ".join(drawn) if drawn else "Region.new"
        processor.queue("var free = (area & _tile) - (" + blocked + ").sized(keep); "
                        "_output(tiles, ((free & grid).sized(-half).sized(half) & grid) & _tile)")
        processor.execute(f"tiles on {layer}")

        # Drop tiles under the least width or space
        # A tile that drawn metal cuts into can keep a diagonal waist or a
        # notch that the opening leaves, and these few are dropped whole.
        drawn_tiles = tiles.count()
        faults = tiles.width_check(um(width)).polygons(1) + tiles.space_check(um(space)).polygons(1)
        tiles = tiles.not_interacting(faults)
        if not tiles.width_check(um(width)).is_empty() or not tiles.space_check(um(space)).is_empty():
            raise SystemExit(f"fill: FAIL, tiles on {layer} still break the least width or space")
        top.shapes(layout.layer(number, FILL_DATATYPE)).insert(tiles)
        print(f"fill: {layer:<10} {tiles.count()} tiles, {tiles.area() * layout.dbu ** 2 / 1e6:.3f} mm2, "
              f"{drawn_tiles - tiles.count()} dropped, {time.time() - start:.0f} s", flush=True)

# Write the layout
layout.write(args.out)
print(f"fill: wrote {args.out} in {time.time() - start:.0f} s", flush=True)
