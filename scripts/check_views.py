# Hand-off LEF against the GDS and the pin order

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--pins", required=True)
parser.add_argument("--map", required=True, help="GDS layer map of the stream")
parser.add_argument("--tolerance", type=float, default=0.001, help="um")
args = parser.parse_args()
faults = []


def fail(message):
    print(f"check_views: FAIL, {message}")
    sys.exit(1)


def fault(message):
    faults.append(message)
    print(f"check_views: {message}, FAIL")


# Read the layer map
# Each routing layer has a datatype for pin shapes alone and one for their
# names, and the die outline has a layer of its own.
pin_layers = {}
label_layers = {}
outline_layer = None
try:
    map_lines = open(args.map).read().splitlines()
except OSError as error:
    fail(f"{args.map} can't be read: {error}")
for line in map_lines:
    fields = line.split("#")[0].split()
    if len(fields) != 4:
        continue
    name, purposes, number, datatype = fields[0], fields[1].split(","), int(fields[2]), int(fields[3])
    if name == "NAME" and purposes[0].endswith("/PIN"):
        label_layers[purposes[0][:-len("/PIN")]] = (number, datatype)
    elif name == "DIEAREA":
        outline_layer = (number, datatype)
    elif set(purposes) <= {"PIN", "LEFPIN"} and "PIN" in purposes:
        pin_layers[name] = (number, datatype)
pin_layers = {name: layer for name, layer in pin_layers.items() if name in label_layers}
if not pin_layers or outline_layer is None:
    fail(f"{args.map} names no pin, pin name or die outline layers")

# Read the LEF abstract
# Only the statements of a pin's ports are read. A geometry other than RECT
# stops the check, since it would be skipped.
macro = None
size = None
origin = (0.0, 0.0)
lef_pins = {}
try:
    lef_lines = open(args.lef).read().splitlines()
except OSError as error:
    fail(f"{args.lef} can't be read: {error}")
pin = None
in_port = False
layer = None
for number, line in enumerate(lef_lines, 1):
    words = line.split("#")[0].replace(";", " ; ").split()
    if not words:
        continue
    if words[0] == "MACRO" and macro is None:
        macro = words[1]
    elif macro and pin is None and words[0] == "SIZE":
        size = (float(words[1]), float(words[3]))
    elif macro and pin is None and words[0] == "ORIGIN":
        origin = (float(words[1]), float(words[2]))
    elif macro and words[0] == "PIN":
        pin = words[1]
        lef_pins[pin] = {"use": "SIGNAL", "shapes": []}
    elif pin and words[0] == "USE":
        lef_pins[pin]["use"] = words[1]
    elif pin and words[0] == "PORT":
        in_port = True
    elif pin and in_port and words[0] == "LAYER":
        layer = words[1]
    elif pin and in_port and words[0] == "RECT":
        values = [float(word) for word in words[1:] if word != ";"]
        if len(values) != 4 or layer is None:
            fail(f"{args.lef} line {number} is not a rectangle on a layer: {line.strip()}")
        lef_pins[pin]["shapes"].append((layer, values))
    elif pin and in_port and words[0] == "END":
        in_port = False
    elif pin and in_port:
        fail(f"{args.lef} line {number} holds a pin geometry that the check does not read: {line.strip()}")
    elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
        pin = None
if macro is None or size is None or not lef_pins:
    fail(f"{args.lef} has no macro with a size and pins")
print(f"check_views: LEF macro {macro}, {size[0]:.3f} by {size[1]:.3f} um, {len(lef_pins)} pins")

# Read the GDS
layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(f"{args.gds} can't be read: {error}")
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{args.gds} has {len(tops)} top cells")
top = tops[0]
dbu = layout.dbu
sizing = round(args.tolerance / dbu)
limit = args.tolerance + 1e-6
if top.name != macro:
    fault(f"GDS top cell {top.name} is not the LEF macro {macro}")


def shapes(number, datatype):
    index = layout.find_layer(number, datatype)
    return None if index is None else top.shapes(index)


# Compare the size
# The die is the outline that the stream writes, or the top cell's box
# where it has none.
outline = shapes(*outline_layer)
if outline is not None and not outline.is_empty():
    die = db.Region(outline).bbox()
    source = "die outline"
else:
    die = top.bbox()
    source = "bounding box"
width = die.width() * dbu
height = die.height() * dbu
if abs(width - size[0]) > limit or abs(height - size[1]) > limit:
    fault(f"LEF size {size[0]:.3f} by {size[1]:.3f} um, GDS {source} {width:.3f} by {height:.3f} um")
else:
    print(f"check_views: LEF size equals the GDS {source}, {width:.3f} by {height:.3f} um")

# Collect the GDS pin shapes with their names
# Touching shapes of one layer are merged, and each merged shape takes the
# names of the labels that lie on it.
gds_pins = {}
for name, pin_layer in pin_layers.items():
    pin_shapes = shapes(*pin_layer)
    if pin_shapes is None or pin_shapes.is_empty():
        continue
    labels = []
    label_shapes = shapes(*label_layers[name])
    if label_shapes is not None:
        for shape in label_shapes.each():
            if shape.is_text():
                labels.append((shape.text_string, shape.text_trans.disp))
    merged = []
    for polygon in db.Region(pin_shapes).merged().each():
        names = {text for text, point in labels if polygon.inside(db.Point(point.x, point.y))}
        merged.append((polygon, names))
    gds_pins[name] = merged
label_count = sum(len(names) for merged in gds_pins.values() for _, names in merged)
shape_count = sum(len(merged) for merged in gds_pins.values())
print(f"check_views: GDS has {shape_count} pin shapes with {label_count} names on {len(gds_pins)} layers")

# Compare each LEF pin shape with the GDS
# A shape passes where it lies, within the tolerance, on one GDS pin shape of
# its layer that carries the pin's name.
offset = db.Vector(die.left - round(origin[0] / dbu), die.bottom - round(origin[1] / dbu))


def placed(values):
    return db.Box(*[round(value / dbu) for value in values]).moved(offset)


checked = 0
for name, pin in sorted(lef_pins.items()):
    if not pin["shapes"]:
        fault(f"LEF pin {name} has no shape")
    for layer, (x0, y0, x1, y1) in pin["shapes"]:
        box = placed((x0, y0, x1, y1))
        place = f"{layer} ({box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f})"
        checked += 1
        if layer not in pin_layers:
            fault(f"LEF pin {name} has a shape on {layer}, which has no pin layer in the map")
            continue
        covering = [names for polygon, names in gds_pins.get(layer, [])
                    if (db.Region(box) - db.Region(polygon).sized(sizing)).is_empty()]
        if not covering:
            fault(f"LEF pin {name} shape {place} lies on no GDS pin shape")
        elif not any(name in names for names in covering):
            found = ", ".join(sorted(set().union(*covering))) or "no name"
            fault(f"LEF pin {name} shape {place} lies on a GDS pin shape named {found}")
print(f"check_views: {checked} LEF pin shapes compared with the GDS")

# Read the pin order
# Each edge starts with a line such as '#N', and each pin line gives the
# pin's name and then its centre in um after a '#'.
order = {}
edge = None
try:
    pin_lines = open(args.pins).read().splitlines()
except OSError as error:
    fail(f"{args.pins} can't be read: {error}")
for number, line in enumerate(pin_lines, 1):
    if re.fullmatch(r"#[NSEW]", line.strip()):
        edge = line.strip()[1]
        continue
    match = re.fullmatch(r"(\S+)\s+#\s+(-?[\d.]+)\s+(-?[\d.]+)", line.strip())
    if not match or edge is None:
        fail(f"{args.pins} line {number} can't be read: {line.strip()}")
    if match.group(1) in order:
        fault(f"pin {match.group(1)} stands twice in the pin order")
    order[match.group(1)] = (edge, float(match.group(2)), float(match.group(3)))

# Compare the signal pins with the pin order
# A pin's edge is the die edge nearest to its centre.
signals = {name: pin for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND") and pin["shapes"]}
for name, pin in sorted(signals.items()):
    bound = db.Box()
    for _, values in pin["shapes"]:
        bound += placed(values)
    x = (bound.left + bound.right) / 2 * dbu
    y = (bound.bottom + bound.top) / 2 * dbu
    gaps = {"S": y - die.bottom * dbu, "N": die.top * dbu - y, "W": x - die.left * dbu, "E": die.right * dbu - x}
    lef_edge = min(gaps, key=gaps.get)
    if name not in order:
        fault(f"LEF pin {name} is not in the pin order")
        continue
    order_edge, order_x, order_y = order[name]
    if order_edge != lef_edge:
        fault(f"LEF pin {name} is on the {lef_edge} edge, the pin order has it on {order_edge}")
    if abs(order_x - x) > limit or abs(order_y - y) > limit:
        fault(f"LEF pin {name} is centred at {x:.3f} {y:.3f}, the pin order has {order_x:.3f} {order_y:.3f}")
for name in sorted(set(order) - set(signals)):
    fault(f"pin {name} of the pin order is not a LEF signal pin")
print(f"check_views: {len(signals)} LEF signal pins compared with {len(order)} pins of the pin order")

if faults:
    print(f"check_views: FAIL, {len(faults)} {'fault' if len(faults) == 1 else 'faults'} at a tolerance of {args.tolerance * 1000:.0f} nm")
    sys.exit(1)
print(f"check_views: PASS within a tolerance of {args.tolerance * 1000:.0f} nm")
