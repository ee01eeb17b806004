#!/usr/bin/env python3
"""Floorplan, scan and spare-cell check of a placed or routed katsura_siso."""

import argparse
import fnmatch
import re
import sys

import numpy

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SUPPLY_LAYERS = SIGNAL_LAYERS + ["TopMetal2"]
ROW_HEIGHT = 3.78


def read_settings(path):
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).replace("\\", "")

    # Expand references to other settings, such as $(SRAM_1P)
    for name, value in settings.items():
        for _ in range(4):
            value = re.sub(r"\$\((\w+)\)", lambda m: settings.get(m.group(1), m.group(0)), value)
        settings[name] = value
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0), "pin_y": []}
                pin = None
            elif name and words[:1] == ["CLASS"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"]:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:1] == ["PIN"]:
                pin = words[1]
            elif name and words[:1] == ["USE"] and pin:
                masters[name].setdefault("use", {})[pin] = words[1]
            elif name and words[:1] == ["RECT"] and pin:
                if masters[name].get("use", {}).get(pin, "SIGNAL") == "SIGNAL":
                    masters[name]["pin_y"].append((float(words[2]) + float(words[4])) / 2)
            elif name and words[:1] == ["END"] and words[1:2] == [pin]:
                pin = None
    return masters


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "regions": {}, "groups": {},
              "special_layers": set(), "units": 1000.0}
    section = None
    statement = ""
    for line in open(path):
        stripped = line.strip()
        if not section:
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = float(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", stripped)]
                design["die"] = [n / design["units"] for n in numbers[:4]]
            for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "REGIONS", "GROUPS"):
                if stripped.startswith(name + " "):
                    section = name
                    statement = ""
            continue
        if stripped.startswith("END " + section):
            section = None
            continue
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        parse_statement(design, section, statement.strip())
        statement = ""
    return design


def parse_statement(design, section, text):
    units = design["units"]
    words = text.split()
    if not words or words[0] != "-":
        return
    name = words[1].replace("\\", "")
    if section == "COMPONENTS":
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text)
        location = (int(place.group(2)) / units, int(place.group(3)) / units, place.group(4)) if place else None
        design["components"][name] = {"master": words[2], "location": location}
    elif section == "PINS":
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text)
        ports = []
        for port in re.finditer(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+"
                                r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text):
            x, y = int(port.group(6)), int(port.group(7))
            ports.append((port.group(1), (x + int(port.group(2))) / units, (y + int(port.group(3))) / units,
                          (x + int(port.group(4))) / units, (y + int(port.group(5))) / units))
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "location": (int(place.group(2)) / units, int(place.group(3)) / units) if place else None,
            "ports": ports,
        }
    elif section == "NETS":
        body = text.split(" + ")[0]
        design["nets"][name] = [(a.replace("\\", ""), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", body)]
    elif section == "SPECIALNETS":
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW|SHIELD|FIXED) (\w+) \d+", text))
    elif section == "REGIONS":
        boxes = [int(n) / units for n in re.findall(r"-?\d+", text.split(" + ")[0].split(None, 2)[2])]
        design["regions"][name] = [boxes[i:i + 4] for i in range(0, len(boxes), 4)]
    elif section == "GROUPS":
        region = re.search(r"\+ REGION (\S+)", text)
        members = text.split(" + ")[0].split()[2:]
        design["groups"][name] = {"region": region.group(1) if region else None,
                                  "members": [m.replace("\\", "") for m in members if m != ";"]}


class Check:
    def __init__(self):
        self.failures = 0

    def report(self, name, passed, detail):
        print(f"check_floorplan: {name:<26} {'ok  ' if passed else 'FAIL'} {detail}", flush=True)
        if not passed:
            self.failures += 1


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def cell_box(component, masters):
    x, y, orient = component["location"]
    width, height = masters[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_edge(master, orient):
    """Edge that a macro's signal pins face once placed."""
    low = sum(1 for y in master["pin_y"] if y < master["size"][1] / 2)
    side = "south" if low >= len(master["pin_y"]) / 2 else "north"
    if orient in ("FS", "S"):
        side = "north" if side == "south" else "south"
    return side


def check_outline(check, design, settings):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    ratio = width / height
    check.report("aspect ratio", abs(ratio - 2.0) <= 0.02, f"die {width:.1f} x {height:.1f} um, {ratio:.3f}:1, 2:1 wanted")
    area = width * height / 1e6
    limit = float(settings["DIE_AREA_LIMIT"])
    check.report("die area", area <= limit, f"{area:.3f} mm2, slot {limit} mm2")
    same = abs(width - float(settings["DIE_WIDTH"])) < 0.01 and abs(height - float(settings["DIE_HEIGHT"])) < 0.01
    check.report("die from settings", same, f"settings {settings['DIE_WIDTH']} x {settings['DIE_HEIGHT']} um")


def check_utilization(check, design, settings, masters, final):
    x0, y0, x1, y1 = design["die"]
    margin = float(settings["CORE_MARGIN"])
    core = (x0 + margin, y0 + margin, x1 - margin, y1 - margin)
    macros = [cell_box(c, masters) for c in design["components"].values()
              if masters[c["master"]]["class"].startswith("BLOCK")]
    cells = [(cell_box(c, masters), name) for name, c in design["components"].items()
             if masters[c["master"]]["class"].startswith("CORE")
             and not re.search(r"fill|decap", c["master"]) and c["location"]]
    macro_area = sum(overlap(m, core) for m in macros)
    cell_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b, _ in cells)
    free = (core[2] - core[0]) * (core[3] - core[1]) - macro_area
    target = float(settings["TARGET_UTILIZATION"])
    tolerance = float(settings["UTILIZATION_TOLERANCE"])
    overall = 100 * cell_area / free
    low = target - tolerance if final else 0.0
    check.report("utilization", low <= overall <= target + tolerance,
                 f"{overall:.2f}% ({cell_area / 1e6:.3f} mm2 of cells, {free / 1e6:.3f} mm2 free), "
                 f"{low:.1f}% to {target + tolerance:.1f}% wanted")
    band_limit = float(settings["MAX_BAND_UTILIZATION"])
    for region, boxes in sorted(design["regions"].items()):
        area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes)
        area -= sum(overlap(m, b) for m in macros for b in boxes)
        inside = 0.0
        for box, _ in cells:
            cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            if any(b[0] <= cx < b[2] and b[1] <= cy < b[3] for b in boxes):
                inside += (box[2] - box[0]) * (box[3] - box[1])
        percent = 100 * inside / area if area else 0.0
        check.report(f"band {region}", percent <= band_limit, f"{percent:.1f}% of {area / 1e6:.3f} mm2, limit {band_limit:.0f}%")
    return cells, macros


def check_keepouts(check, design, settings, masters, cells):
    halo = float(settings["MACRO_HALO"])
    rings = [(name, cell_box(c, masters)) for name, c in design["components"].items()
             if masters[c["master"]]["class"].startswith("BLOCK")]
    intruders = []
    for box, name in cells:
        for macro, m in rings:
            ring = (m[0] - halo, m[1] - halo, m[2] + halo, m[3] + halo)
            if overlap(box, ring) > 0:
                intruders.append((name, macro))
    detail = f"{len(intruders)} cells inside a {halo:.0f} um halo"
    if intruders:
        detail += f", such as {intruders[0][0]} at {intruders[0][1]}"
    check.report("halos", not intruders, detail)


def check_pins(check, design, settings):
    x0, y0, x1, y1 = design["die"]
    pins = design["pins"]
    misses = []
    placed = {name: p for name, p in pins.items() if p["location"] and name not in ("VDD", "VSS")}
    store = settings.get("STORE_MACRO", settings["SRAM_2P"])
    row_x0 = min((c["location"][0] for c in design["components"].values()
                  if c["master"] == store and c["location"]), default=x1)
    for name, pin in placed.items():
        x, y = pin["location"]
        if name.startswith("in_"):
            wanted = x <= x0 + 1 and y0 + (y1 - y0) / 4 <= y <= y1 - (y1 - y0) / 4
            edge = "west edge, middle half"
        elif name.startswith("out_"):
            wanted = x >= x1 - 1
            edge = "east edge"
        elif name.startswith(("scan_", "jtag_", "test_mode")):
            wanted = y <= y0 + 1 and x < row_x0
            edge = "south edge, west of the macro rows"
        elif name in ("clk", "rst_n"):
            wanted = x <= x0 + 1 and y <= y0 + 0.1 * (y1 - y0)
            edge = "south end of the west edge"
        else:
            wanted = False
            edge = "no edge assigned"
        if not wanted:
            misses.append(f"{name} at ({x:.1f}, {y:.1f}), wanted on the {edge}")
    unplaced = [name for name, p in pins.items() if not p["location"]]
    detail = f"{len(placed)} pins placed, {len(misses)} off their edge, {len(unplaced)} unplaced"
    if misses:
        detail += "; " + "; ".join(misses[:3])
    check.report("pin sides", not misses and not unplaced, detail)
    lane_misses = []
    regions = design["regions"]
    for name, pin in placed.items():
        lane = lane_of(name)
        region = regions.get(f"engine_{lane}") if lane is not None else None
        if region:
            y = pin["location"][1]
            if not min(b[1] for b in region) <= y <= max(b[3] for b in region):
                lane_misses.append(name)
    if regions:
        check.report("lane pins at own engine", not lane_misses,
                     f"{len(lane_misses)} lane pins outside their engine's strip" +
                     (f", such as {lane_misses[0]}" if lane_misses else ""))


EDGES = ("west", "south", "east", "north")


def pin_edges(design):
    """Signal pins of each edge, west and east from south to north, south and north from west to east."""
    x0, y0, x1, y1 = design["die"]
    edges = {edge: [] for edge in EDGES + ("inside",)}
    for name, pin in design["pins"].items():
        if name in ("VDD", "VSS") or not pin["location"]:
            continue
        x, y = pin["location"]
        if x <= x0 + 1:
            edges["west"].append((y, name))
        elif x >= x1 - 1:
            edges["east"].append((y, name))
        elif y <= y0 + 1:
            edges["south"].append((x, name))
        elif y >= y1 - 1:
            edges["north"].append((x, name))
        else:
            edges["inside"].append((x, name))
    return {edge: [name for _, name in sorted(pins)] for edge, pins in edges.items()}


def write_pin_order(design, def_file, path):
    edges = pin_edges(design)
    if edges["inside"]:
        raise SystemExit(f"check_floorplan: FAIL, {def_file} has pins off the edges, such as {edges['inside'][0]}")
    with open(path, "w") as out:
        out.write(f"# Signal pins of each edge in order, written by scripts/check_floorplan.py --write-pin-order\n"
                  f"# from {def_file}. One pin a line as EDGE NAME: the west and east edges from\n"
                  f"# south to north, the south and north edges from west to east.\n")
        for edge in EDGES:
            for name in edges[edge]:
                out.write(f"{edge} {name}\n")
    print(f"check_floorplan: wrote {sum(len(edges[e]) for e in EDGES)} pins of {def_file} into {path}", flush=True)


def check_pin_order(check, design, path):
    wanted = {}
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) != 2 or words[0] not in EDGES:
            raise SystemExit(f"check_floorplan: FAIL, {path} line {number} is not EDGE NAME: {line!r}")
        wanted.setdefault(words[0], []).append(words[1])
    if not wanted:
        raise SystemExit(f"check_floorplan: FAIL, {path} lists no pins")
    found = pin_edges(design)
    misses = []
    for edge in EDGES:
        want, have = wanted.get(edge, []), found[edge]
        if want == have:
            continue
        extra = [name for name in have if name not in want]
        missing = [name for name in want if name not in have]
        if extra or missing:
            misses.append(f"{edge} edge: {len(extra)} pins not listed there" + (f" (such as {extra[0]})" if extra else "") +
                          f", {len(missing)} listed pins not there" + (f" (such as {missing[0]})" if missing else ""))
        else:
            index = next(i for i, (a, b) in enumerate(zip(want, have)) if a != b)
            misses.append(f"{edge} edge: pin {index + 1} is {have[index]} where the list has {want[index]}")
    count = sum(len(names) for names in wanted.values())
    detail = f"{count} pins on {len(wanted)} edges against {path}"
    check.report("pin order", not misses, detail + ("; " + "; ".join(misses) if misses else ", each edge in the listed order"))


def check_supply_pins(check, design, settings):
    top = design["die"][3]
    wanted = int(settings["SUPPLY_TAPS"])
    for net in ("VDD", "VSS"):
        ports = design["pins"].get(net, {}).get("ports", [])
        north = [p for p in ports if p[0] == settings["TOP_SUPPLY_LAYER"] and abs(p[4] - top) < 0.01]
        check.report(f"{net} taps", len(north) == wanted and len(ports) == wanted,
                     f"{len(north)} of {len(ports)} pins on {settings['TOP_SUPPLY_LAYER']} at the north edge, "
                     f"{wanted} wanted")


def check_spares(check, design, settings, masters):
    prefix = settings["SPARE_PREFIX"]
    ties = {settings["SPARE_TIE_HIGH"], settings["TIE_LOW_CELL"]}
    wanted = sorted([settings["SPARE_FLOP"]] + settings["SPARE_LOGIC"].split())
    groups = {}
    centres = []
    spare_area = 0.0
    cell_area = 0.0
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if not master["class"].startswith("CORE") or re.search(r"fill|decap", component["master"]):
            continue
        if not component["location"]:
            continue
        box = cell_box(component, masters)
        area = (box[2] - box[0]) * (box[3] - box[1])
        cell_area += area
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        centres.append(centre)
        if name.startswith(prefix):
            spare_area += area
            groups.setdefault(name.rsplit("_", 1)[0], []).append((component["master"], centre))

    # Check group contents
    incomplete = [g for g, members in groups.items()
                  if sorted(m for m, _ in members if m not in ties) != wanted or not ties <= {m for m, _ in members}]
    check.report("spare groups", bool(groups) and not incomplete,
                 f"{len(groups)} groups of {len(wanted)} cells and their ties, {len(incomplete)} incomplete"
                 + (f", such as {incomplete[0]}" if incomplete else ""))

    # Check the area share
    target = float(settings["SPARE_AREA_PERCENT"])
    share = 100 * spare_area / cell_area if cell_area else 0.0
    check.report("spare area", 0.8 * target <= share <= 1.2 * target,
                 f"{share:.2f}% ({spare_area:.0f} of {cell_area:.0f} um2 of cells), about {target:.1f}% wanted")

    # Measure the distance to the nearest group
    limit = float(settings["SPARE_DISTANCE"])
    if not groups:
        check.report("spare distance", False, "no spare groups placed")
        return
    spots = numpy.array([numpy.mean([c for _, c in members], axis=0) for members in groups.values()])
    cells = numpy.array(centres)
    nearest = numpy.full(len(cells), numpy.inf)
    for spot in spots:
        numpy.minimum(nearest, numpy.hypot(cells[:, 0] - spot[0], cells[:, 1] - spot[1]), out=nearest)
    worst = int(numpy.argmax(nearest))
    check.report("spare distance", nearest[worst] <= limit,
                 f"largest {nearest[worst]:.1f} um at ({cells[worst][0]:.1f}, {cells[worst][1]:.1f}), "
                 f"limit {limit:.0f} um")


def lane_of(name):
    widths = {"out_valid": 1, "out_llr": 18, "out_index": 15, "out_frame": 3}
    match = re.match(r"(out_\w+)\[(\d+)\]$", name)
    if match and match.group(1) in widths:
        return int(match.group(2)) // widths[match.group(1)]
    return 0 if name == "out_status" else None


def check_macros(check, design, settings, masters):
    groups = design["groups"]
    engine_pattern = re.escape(settings["ENGINE_INSTANCE"]).replace("%d", r"(\d+)")
    for master_name in (settings["SRAM_2P"], settings["SRAM_1P"]):
        master = masters[master_name]
        wrong = []
        count = 0
        for name, component in design["components"].items():
            if component["master"] != master_name:
                continue
            count += 1
            engine = re.match(engine_pattern, name)
            group = groups.get(f"engine_{engine.group(1)}") if engine else None
            members = [design["components"][m] for m in group["members"] if m in design["components"]] if group else []
            ys = [m["location"][1] for m in members if m["location"]]
            if not ys:
                wrong.append(f"{name} has no engine logic to face")
                continue
            logic_y = sorted(ys)[len(ys) // 2]
            box = cell_box(component, masters)
            facing = pin_edge(master, component["location"][2])
            if (facing == "south") != (logic_y < (box[1] + box[3]) / 2):
                wrong.append(f"{name} faces {facing}")
        check.report(f"orientation {master_name.split('_')[2]} macros", count > 0 and not wrong,
                     f"{count} macros, {len(wrong)} with pins away from their engine's logic" +
                     (f"; {wrong[0]}" if wrong else ""))
    core_x1 = design["die"][2] - float(settings["CORE_MARGIN"])
    rows = {}
    for name, component in design["components"].items():
        if component["master"] == settings["SRAM_2P"]:
            rows.setdefault(round(component["location"][1], 2), []).append(cell_box(component, masters))
    against = all(abs(max(b[2] for b in boxes) - core_x1) < 1.0 for boxes in rows.values())
    check.report("macro rows east", len(rows) == int(settings["ENGINES"]) and against,
                 f"{len(rows)} rows of {[len(b) for b in rows.values()]} macros, ENGINES = {settings['ENGINES']}")


def check_store_rows(check, design, settings, masters):
    """Single-port metric store: per engine an outer and an inner row of two, and the symbol buffer."""
    store = settings["STORE_MACRO"]
    master = masters[store]
    halo = float(settings["MACRO_HALO"])
    gap_wanted = float(settings["MACRO_GAP"])
    x0, y0, x1, y1 = design["die"]
    margin = float(settings["CORE_MARGIN"])
    core = (x0 + margin, y0 + margin, x1 - margin, y1 - margin)
    engine_pattern = re.escape(settings["ENGINE_INSTANCE"]).replace("%d", r"(\d+)") + r"\."
    pair_pattern = re.escape(settings["STORE_PAIR_INSTANCE"]).replace("%d", r"(\d+)") + r"\."
    boxes = {name: cell_box(c, masters) for name, c in design["components"].items()
             if masters[c["master"]]["class"].startswith("BLOCK") and c["location"]}
    rings = {name: (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for name, b in boxes.items()}

    # Sort the macros into rows
    rows = {}
    buffers = {}
    strays = []
    for name, component in design["components"].items():
        if component["master"] != store:
            continue
        engine = re.match(engine_pattern, name)
        if not engine or not component["location"]:
            strays.append(name)
            continue
        e = int(engine.group(1))
        pair = re.match(pair_pattern, name[engine.end():])
        if pair:
            rows.setdefault((e, int(pair.group(1))), []).append(name)
        else:
            buffers.setdefault(e, []).append(name)

    # Check that every macro faces its band
    # A strip two halos deep just past the halo on the pin edge must be clear
    # of other macros' halos and lie in the engine's region, so a row whose
    # pins face another row's back, the core edge or the clock channel fails.
    wrong = []
    for e, names in sorted([(e, n) for (e, _), n in rows.items()] + list(buffers.items())):
        region = design["regions"].get(f"engine_{e}", [])
        for name in names:
            box = boxes[name]
            facing = pin_edge(master, design["components"][name]["location"][2])
            if facing == "south":
                probe = (box[0], box[1] - 3 * halo, box[2], box[1] - halo)
            else:
                probe = (box[0], box[3] + halo, box[2], box[3] + 3 * halo)
            area = (probe[2] - probe[0]) * (probe[3] - probe[1])
            blocked = [other for other, ring in rings.items() if other != name and overlap(probe, ring) > 0]
            inside = sum(overlap(probe, b) for b in region)
            if blocked:
                wrong.append(f"{name} faces {facing} onto {blocked[0]}")
            elif overlap(probe, core) < 0.999 * area or inside < 0.9 * area:
                wrong.append(f"{name} faces {facing}, away from engine {e}'s band")
    count = sum(len(n) for n in rows.values()) + sum(len(n) for n in buffers.values())
    check.report("orientation store macros", count > 0 and not wrong and not strays,
                 f"{count} macros, {len(wrong)} with pins away from their engine's band" +
                 (f"; {wrong[0]}" if wrong else "") + (f"; {strays[0]} in no engine" if strays else ""))

    # Check the rows
    # Pair 0 is each engine's outer row, against the core's north or south
    # edge, and pair 1 its inner row, back to back with the other engine's
    # across the clock channel. The symbol buffers stand on the centre line
    # west of the inner rows, which run against the east side. The outer
    # rows stand against the east side too, or against the west column where
    # STORE_OUTER_ROWS is west.
    engines = int(settings["ENGINES"])
    outer_place = settings.get("STORE_OUTER_ROWS", "east")
    problems = []
    gaps = []
    for e in range(engines):
        for q in (0, 1):
            row = sorted((boxes[n] for n in rows.get((e, q), [])), key=lambda b: b[0])
            if len(row) != 2 or abs(row[0][1] - row[1][1]) > 0.01:
                problems.append(f"engine {e} pair {q} is not a row of two")
                continue
            gaps.append(row[1][0] - row[0][2])
        if len(buffers.get(e, [])) != 1:
            problems.append(f"engine {e} has {len(buffers.get(e, []))} symbol buffers")
    if problems or engines != 2:
        check.report("store rows", False, "; ".join(problems) or f"ENGINES = {engines}, two wanted")
        return

    def row_box(e, q):
        row = [boxes[n] for n in rows[(e, q)]]
        return (min(b[0] for b in row), min(b[1] for b in row), max(b[2] for b in row), max(b[3] for b in row))

    outer = {e: row_box(e, 0) for e in (0, 1)}
    inner = {e: row_box(e, 1) for e in (0, 1)}
    buffer = {e: boxes[buffers[e][0]] for e in (0, 1)}
    channel = inner[0][1] - inner[1][3] - 2 * halo
    if abs(outer[0][3] - core[3]) > ROW_HEIGHT or abs(outer[1][1] - core[1]) > ROW_HEIGHT:
        problems.append("an outer row is off the core's edge")
    if not outer[0][1] > inner[0][3] > inner[0][1] > inner[1][3] > outer[1][3]:
        problems.append("the rows are out of order north to south")
    if channel < float(settings["CHANNEL_HEIGHT"]) - 0.01:
        problems.append(f"the clock channel is {channel:.2f} um")
    if min(gaps) < gap_wanted:
        problems.append(f"a gap of {min(gaps):.2f} um within a row")
    for e in (0, 1):
        if abs(buffer[e][1] - inner[e][1]) > 0.01 or inner[e][0] - buffer[e][2] < gap_wanted:
            problems.append(f"engine {e}'s symbol buffer is not on the centre line west of its inner row")
        if abs(inner[e][2] - core[2]) > 1.0:
            problems.append(f"engine {e}'s inner row is off the east side")
        wanted = core[2] if outer_place == "east" else buffer[e][0]
        found = outer[e][2] if outer_place == "east" else outer[e][0]
        if abs(found - wanted) > 1.0:
            problems.append(f"engine {e}'s outer row is not at the {outer_place} end")
    check.report("store rows", not problems,
                 f"4 rows of 2 macros, outer rows at the {outer_place} end, clock channel {channel:.2f} um, "
                 f"gaps of {min(gaps):.2f} um or more" + ("; " + "; ".join(problems) if problems else ""))


def check_layers(check, design, settings):
    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    ok = low in SIGNAL_LAYERS and high in SIGNAL_LAYERS and SIGNAL_LAYERS.index(low) <= SIGNAL_LAYERS.index(high)
    check.report("signal layers", ok, f"{low} to {high}, allowed Metal1 to TopMetal1")
    pin_layers = {p["layer"] for p in design["pins"].values() if p["layer"]}
    grid = settings["TOP_SUPPLY_LAYER"]
    supply_pin_layers = {design["pins"][n]["layer"] for n in ("VDD", "VSS") if n in design["pins"]}
    signal_pin_layers = {design["pins"][n]["layer"] for n in design["pins"]
                         if n not in ("VDD", "VSS") and design["pins"][n]["layer"]}
    ok = signal_pin_layers <= set(SIGNAL_LAYERS) and design["special_layers"] <= set(SUPPLY_LAYERS) \
        and grid == "TopMetal2" and supply_pin_layers <= {grid}
    check.report("pin and grid layers", ok,
                 f"signal pins on {sorted(signal_pin_layers)}, grid on {sorted(design['special_layers'])}, "
                 f"supply pins on {sorted(supply_pin_layers or pin_layers - signal_pin_layers)}")


def check_scan(check, design, settings, chains_wanted):
    scan_masters = {pair.split(":")[1] for pair in settings["SCAN_CELL_MAP"].split()}
    spare = settings["SPARE_PREFIX"]
    flops = {n for n, c in design["components"].items() if c["master"] in scan_masters and not n.startswith(spare)}
    sinks = {}
    outputs = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            sinks.setdefault(net, []).append((component, pin))
            if component in design["components"] and pin in ("Q", "X", "Y"):
                outputs[(component, pin)] = net
    pin_nets = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            if component == "PIN":
                pin_nets[pin] = net
    lengths = []
    seen = set()
    problems = []
    inversions = 0
    for c in range(chains_wanted):
        net = pin_nets.get(f"scan_in[{c}]")
        length = 0
        last = None
        while True:
            step = follow(net, sinks, outputs, design) if net else None
            if step is None:
                problems.append(f"chain {c} is open after {length} flops")
                break
            kind, item, inverted = step
            inversions += inverted
            if kind == "out":
                if item != f"scan_out[{c}]":
                    problems.append(f"chain {c} ends at {item}")
                break
            if item in seen:
                problems.append(f"{item} is on two chains")
                break
            seen.add(item)
            length += 1
            last = item
            net = outputs.get((item, "Q"))
        if last and any(fnmatch.fnmatchcase(last, pattern) for pattern in settings["SYNC_FLOPS"].split()):
            problems.append(f"chain {c} ends on synchronizer flop {last}")
        lengths.append(length)
    missing = len(flops - seen)
    longest = max(lengths) if lengths else 0
    spread = 100.0 * (longest - min(lengths)) / longest if longest else 100.0
    check.report("scan chains", not problems and missing == 0 and spread <= 2.0 and longest > 0,
                 f"{chains_wanted} chains of {min(lengths, default=0)} to {longest} flops ({spread:.2f}% apart), "
                 f"{missing} of {len(flops)} flops on no chain, {inversions} links inverted"
                 + (f"; {problems[0]}" if problems else ""))


def follow(net, sinks, outputs, design):
    """Next scan flop, or the scan output, reached from a net through buffers and inverters."""
    frontier = [(net, False)]
    for _ in range(16):
        following = []
        for current, inverted in frontier:
            for component, pin in sinks.get(current, []):
                if component == "PIN" and pin.startswith("scan_out["):
                    return ("out", pin, inverted)
                if pin == "SCD":
                    return ("flop", component, inverted)
                master = design["components"].get(component, {}).get("master", "")
                if pin == "A" and re.match(r"sg13g2_(buf|dlygate)", master) and (component, "X") in outputs:
                    following.append((outputs[(component, "X")], inverted))
                if pin == "A" and re.match(r"sg13g2_inv", master) and (component, "Y") in outputs:
                    following.append((outputs[(component, "Y")], not inverted))
        if not following:
            return None
        frontier = following
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scan-chains", type=int, default=16)
    parser.add_argument("--checks", default="outline,utilization,pins,supply,macros,layers,scan,spares")
    parser.add_argument("--final", action="store_true",
                        help="the layout is routed, so utilization must also reach the target less the tolerance")
    parser.add_argument("--pin-order", help="file of EDGE NAME lines: the pins of each edge must stand in its order")
    parser.add_argument("--write-pin-order", help="write the DEF's pins of each edge in order into this file and stop")
    parser.add_argument("--bands-def", help="DEF whose engine regions and groups stand in for the checked DEF's, "
                                            "which the clock tree stage removes")
    args = parser.parse_args()
    checks = args.checks.split(",")

    print(f"check_floorplan: reading {args.def_file}", flush=True)
    settings = read_settings(args.settings)
    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    if args.write_pin_order:
        write_pin_order(design, args.def_file, args.write_pin_order)
        return 0

    # Take the engine bands from the placed design
    if args.bands_def and not design["regions"]:
        print(f"check_floorplan: reading the engine bands of {args.bands_def}", flush=True)
        bands = read_def(args.bands_def)
        design["regions"] = bands["regions"]
        design["groups"] = bands["groups"]

    print(f"check_floorplan: {len(design['components'])} components, {len(design['pins'])} pins, "
          f"{len(design['regions'])} regions", flush=True)

    check = Check()
    if "outline" in checks:
        check_outline(check, design, settings)
    if "utilization" in checks:
        cells, _ = check_utilization(check, design, settings, masters, args.final)
        check_keepouts(check, design, settings, masters, cells)
    if "pins" in checks:
        check_pins(check, design, settings)
        if args.pin_order:
            check_pin_order(check, design, args.pin_order)
    if "supply" in checks:
        check_supply_pins(check, design, settings)
    if "macros" in checks:
        if "STORE_MACRO" in settings:
            check_store_rows(check, design, settings, masters)
        else:
            check_macros(check, design, settings, masters)
    if "layers" in checks:
        check_layers(check, design, settings)
    if "scan" in checks and args.scan_chains > 0:
        check_scan(check, design, settings, args.scan_chains)
    if "spares" in checks:
        check_spares(check, design, settings, masters)

    if check.failures:
        print(f"check_floorplan: FAIL, {check.failures} checks missed", flush=True)
        return 1
    print("check_floorplan: PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
