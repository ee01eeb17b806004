# GDS stream of the final DEF

import argparse
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()
start = time.time()

# Read the cell and SRAM layouts
libraries = []
for path in args.gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)
    print(f"stream: read {library.cells()} cells from {path}", flush=True)

# Read the DEF
# Every master is taken from the GDS files, never drawn from its LEF. The LEF
# files are named here because a DEF outside the platform folder finds none
# of its own, and the streamer would then drop the signal vias with only a
# warning.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = args.map
config.lef_files = args.lef
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layouts = libraries
config.dbu = 0.001
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
print(f"stream: read {args.def_file} as {top.name}, {top.child_instances()} instances", flush=True)

# Check that every master has a layout
masters = [layout.cell(index) for index in top.each_child_cell()]
empty = sorted(cell.name for cell in masters if cell.is_ghost_cell() or cell.bbox().empty())
if empty:
    raise SystemExit(f"stream: FAIL, {len(empty)} masters have no layout: {' '.join(empty[:10])}")

# Count the routing
# The signoff comparison needs every via of the DEF, so a layout without cuts
# on each via layer means that the streamer lost them.
for name, number in [("Via1", 19), ("Via2", 29), ("Via3", 49), ("Via4", 66), ("TopVia1", 125), ("TopVia2", 133)]:
    index = layout.find_layer(number, 0)
    count = 0 if index is None else db.Region(top.begin_shapes_rec(index)).count()
    print(f"stream: {name} {count} cuts", flush=True)
    if count == 0:
        raise SystemExit(f"stream: FAIL, no {name} cut in the layout")

# Write the GDS
layout.write(args.out)
print(f"stream: wrote {args.out} in {time.time() - start:.0f} s", flush=True)
