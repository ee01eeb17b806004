#!/usr/bin/env python3
"""Spare-cell spacing, area share and tied spares on the final GDS."""

import argparse
import fnmatch
import re
import sys
import time

import klayout.db as db
import numpy

from check_floorplan import read_settings

KIT_CELLS = "sg13g2_*"
# The kit has no well-tap cells, so fill and decap are all that is left out.
EXCLUDED_CELLS = ["sg13g2_fill_*", "sg13g2_decap_*"]
BOUNDARY_LAYER = (189, 4)
# The DEF reader keeps each instance name as GDS property 1 when the layout
# is streamed, and fill keeps it, so the groups are found by name.
NAME_PROPERTY = 1
# The specification asks for about SPARE_AREA_PERCENT; the layout check and
# this report accept a fifth either way.
AREA_TOLERANCE = 0.2


def report(name, passed, detail):
    print(f"spare_report: {name:<16} {'ok  ' if passed else 'FAIL'} {detail}", flush=True)
    return 0 if passed else 1


def read_pending(path, prefix):
    # Keep the project's own rows whose key starts with the prefix
    rows = {}
    for line in open(path):
        words = line.split(None, 1)
        if words and words[0].startswith(prefix) and ":" not in words[0]:
            rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def footprints(layout):
    # Take each kit cell's placement box from its boundary layer
    index = layout.find_layer(*BOUNDARY_LAYER)
    boxes = {}
    for cell in layout.each_cell():
        if fnmatch.fnmatch(cell.name, KIT_CELLS) and index is not None and not cell.bbox_per_layer(index).empty():
            boxes[cell.cell_index()] = cell.dbbox_per_layer(index)
    return boxes


def read_cells(layout, top):
    boxes = footprints(layout)
    cells = []
    excluded = {}
    unnamed = 0
    for inst in top.each_inst():
        if inst.cell_index not in boxes:
            continue
        master = inst.cell.name
        if any(fnmatch.fnmatch(master, pattern) for pattern in EXCLUDED_CELLS):
            key = master.rsplit("_", 1)[0]
            excluded[key] = excluded.get(key, 0) + 1
            continue
        name = inst.property(NAME_PROPERTY)
        if name is None:
            unnamed += 1
        box = inst.dcplx_trans * boxes[inst.cell_index]
        cells.append((str(name) if name is not None else "", master, box))
    return cells, excluded, unnamed


def read_lef_pins(paths, masters):
    # Take the signal inputs and outputs of the given masters
    pins = {master: {"INPUT": [], "OUTPUT": []} for master in masters}
    name = pin = direction = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1] if words[1] in pins else None
            elif name and words[:1] == ["PIN"]:
                pin, direction = words[1], None
            elif name and pin and words[:1] == ["DIRECTION"]:
                direction = words[1]
            elif name and pin and words[:1] == ["USE"] and words[1] in ("SIGNAL", "CLOCK") and direction in pins[name]:
                pins[name][direction].append(pin)
    missing = [master for master, found in pins.items() if not found["INPUT"] or not found["OUTPUT"]]
    if missing:
        sys.exit(f"spare_report: FAIL, no signal pins of {' '.join(missing)} in {' '.join(paths)}")
    return pins


def read_def(path, prefix):
    # Take every component's master and the nets that reach a spare cell
    masters = {}
    nets = {}
    section = None
    header = None
    for line in open(path):
        if section is None:
            if line.startswith("COMPONENTS ") or line.startswith("NETS "):
                section = line.split()[0]
            continue
        if line.startswith("END " + section):
            section = None
            continue
        stripped = line.strip()
        if section == "COMPONENTS":
            if stripped.startswith("- "):
                words = stripped.split()
                masters[words[1]] = words[2]
            continue
        if stripped.startswith("- "):
            header = stripped
        elif header is not None:
            header += " " + stripped
        else:
            continue
        if "+" in stripped or stripped.endswith(";"):
            body = re.split(r" \+ | ;|;$", header, maxsplit=1)[0]
            header = None
            if prefix in body:
                nets[body.split()[1]] = re.findall(r"\( (\S+) (\S+) \)", body)
    return masters, nets


def def_groups(masters, prefix):
    # Count the spare components of the DEF by group
    groups = {}
    for name in masters:
        if name.startswith(prefix):
            group = name.rsplit("_", 1)[0]
            groups[group] = groups.get(group, 0) + 1
    return groups


def tied_cells(masters, nets, pins, ties, prefix):
    # A spare is tied while each signal input hangs on a tie cell and its output drives nothing
    net_of = {}
    for net, connections in nets.items():
        for connection in connections:
            net_of[connection] = net
    tied = set()
    holders = set()
    for name, master in masters.items():
        if not name.startswith(prefix) or master not in pins:
            continue
        drivers = [[instance for instance, _ in nets.get(net_of.get((name, pin)), []) if masters.get(instance) in ties]
                   for pin in pins[master]["INPUT"]]
        loads = [nets.get(net_of.get((name, pin)), [(name, pin)]) for pin in pins[master]["OUTPUT"]]
        if all(drivers) and all(len(connections) == 1 for connections in loads):
            tied.add(name)
            holders.update(instance for found in drivers for instance in found)
    return tied, holders


def spare_groups(cells, prefix):
    groups = {}
    for name, master, box in cells:
        if name.startswith(prefix):
            groups.setdefault(name.rsplit("_", 1)[0], []).append((master, box))
    return groups


def nearest_distance(centres, spots):
    # Measure from every cell centre to its nearest spot
    nearest = numpy.full(len(centres), numpy.inf)
    for x, y in spots:
        numpy.minimum(nearest, numpy.hypot(centres[:, 0] - x, centres[:, 1] - y), out=nearest)
    return nearest


def group_centres(groups):
    return numpy.array([[numpy.mean([box.center().x for _, box in members]),
                         numpy.mean([box.center().y for _, box in members])] for members in groups.values()])


def weakest_group(cells, prefix):
    # Find the group whose loss leaves a cell farthest from the others
    groups = spare_groups(cells, prefix)
    if len(groups) < 2:
        sys.exit("spare_report: FAIL, fewer than two spare groups, none to take away")
    centres = numpy.array([[box.center().x, box.center().y] for _, _, box in cells])
    nearest = numpy.full(len(centres), numpy.inf)
    second = numpy.full(len(centres), numpy.inf)
    owner = numpy.zeros(len(centres), dtype=int)
    for g, (x, y) in enumerate(group_centres(groups)):
        distance = numpy.hypot(centres[:, 0] - x, centres[:, 1] - y)
        closer = distance < nearest
        second = numpy.where(closer, nearest, numpy.minimum(second, distance))
        owner = numpy.where(closer, g, owner)
        nearest = numpy.minimum(nearest, distance)
    loss = [second[owner == g].max() if (owner == g).any() else 0.0 for g in range(len(groups))]
    return list(groups)[int(numpy.argmax(loss))], max(loss)


def remove_group(layout, top, prefix, output):
    cells, _, _ = read_cells(layout, top)
    chosen, loss = weakest_group(cells, prefix)

    # Delete its cells from a copy of the GDS
    removed = 0
    for inst in list(top.each_inst()):
        name = inst.property(NAME_PROPERTY)
        if name is not None and str(name).rsplit("_", 1)[0] == chosen:
            inst.delete()
            removed += 1
    layout.write(output)
    print(f"spare_report: removed {chosen} ({removed} cells), which leaves a cell {loss:.1f} um from the "
          f"next group, wrote {output}", flush=True)


def use_spares(layout, top, settings, def_file, output):
    prefix = settings["SPARE_PREFIX"]
    cells, _, _ = read_cells(layout, top)
    chosen, loss = weakest_group(cells, prefix)
    mux = next(master for master in settings["SPARE_LOGIC"].split() if "mux2" in master)
    members = {master: name for name, master, _ in cells if name.rsplit("_", 1)[0] == chosen}
    flop_output = f"( {members[settings['SPARE_FLOP']]} Q )"
    mux_select = f"( {members[mux]} S )"

    # Move the MUX2 select off its tie net onto the flop output in a copy of the DEF
    moved = 0
    section = None
    with open(def_file) as source, open(output, "w") as copy:
        for line in source:
            if line.startswith("NETS "):
                section = "NETS"
                line = f"NETS {int(line.split()[1]) + 1} ;\n"
            elif section == "NETS" and line.startswith("END NETS"):
                copy.write(f"    - {chosen}_used {flop_output} {mux_select} + USE SIGNAL ;\n")
                section = None
            elif section == "NETS" and flop_output in line:
                sys.exit(f"spare_report: FAIL, {flop_output} of {chosen} is already connected in {def_file}")
            elif section == "NETS" and mux_select in line:
                line = line.replace(" " + mux_select, "")
                moved += 1
            copy.write(line)
    if moved != 1:
        sys.exit(f"spare_report: FAIL, {mux_select} of {chosen} is on {moved} nets of {def_file}, not one")
    print(f"spare_report: {chosen}, whose loss leaves a cell {loss:.1f} um from the next group, has its flop output "
          f"on its MUX2 select in {output}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", help="DEF of the GDS, whose groups and tie nets are checked")
    parser.add_argument("--lef", nargs="+", help="standard-cell LEF, for the spare cells' pin directions")
    parser.add_argument("--name", help="name of the layout in pending keys (spare_distance_NAME_KIND)")
    parser.add_argument("--pending", metavar="FILE",
                        help="list of open items, whose spare_distance_NAME_* rows turn a distance miss of the tied "
                             "spares into a pending line")
    parser.add_argument("--remove-group", metavar="OUT",
                        help="write a copy of the GDS without the spare group whose loss leaves a cell farthest "
                             "from the others to OUT, and stop")
    parser.add_argument("--use-spares", metavar="OUT",
                        help="write a copy of the DEF in which the flop of that group drives its MUX2 select to OUT, "
                             "and stop")
    args = parser.parse_args()
    start = time.time()

    if not args.remove_group and not (args.def_file and args.lef):
        sys.exit("spare_report: FAIL, the tied spares cannot be found without --def and --lef")

    # Read the open items first, so that a bad list stops the run early
    rows = {}
    if args.pending:
        if not args.name:
            sys.exit("spare_report: FAIL, --pending needs --name for its keys")
        rows = read_pending(args.pending, f"spare_distance_{args.name}_")
        print(f"spare_report: {len(rows)} pending rows for {args.name} in {args.pending}", flush=True)

    settings = read_settings(args.settings)
    prefix = settings["SPARE_PREFIX"]
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"spare_report: FAIL, {args.gds} has no cell {args.top}")
    die = top.dbbox()
    print(f"spare_report: read {args.gds}, {die.width():.1f} x {die.height():.1f} um, {time.time() - start:.0f} s",
          flush=True)

    if args.remove_group:
        remove_group(layout, top, prefix, args.remove_group)
        return 0
    if args.use_spares:
        use_spares(layout, top, settings, args.def_file, args.use_spares)
        return 0

    # Find the standard cells and their names
    cells, excluded, unnamed = read_cells(layout, top)
    left_out = ", ".join(f"{count} {key}_*" for key, count in sorted(excluded.items())) or "no fill or decap"
    print(f"spare_report: {len(cells)} standard cells counted, left out {left_out}", flush=True)
    if not cells:
        sys.exit("spare_report: FAIL, no standard cell found in the top cell")
    if unnamed:
        sys.exit(f"spare_report: FAIL, {unnamed} standard cells carry no instance name (property {NAME_PROPERTY}), "
                 "so the spare groups cannot be told apart")

    failures = 0

    # Check the groups
    groups = spare_groups(cells, prefix)
    ties = {settings["SPARE_TIE_HIGH"], settings["TIE_LOW_CELL"]}
    wanted = sorted([settings["SPARE_FLOP"]] + settings["SPARE_LOGIC"].split())
    incomplete = [group for group, members in groups.items()
                  if sorted(m for m, _ in members if m not in ties) != wanted
                  or not ties <= {m for m, _ in members}]
    failures += report("groups", bool(groups) and not incomplete,
                       f"{len(groups)} groups of {len(wanted)} cells and their ties, {len(incomplete)} incomplete"
                       + (f", such as {sorted(incomplete)[0]}" if incomplete else ""))

    # Show how far legalization spread the groups
    # The placement lays each group as one row of abutting cells, and the
    # detailed placement may then move cells apart. That is allowed, so it is
    # shown and not judged.
    apart = 0
    widest = (0.0, "")
    for group, members in groups.items():
        row = sorted((box for _, box in members), key=lambda box: box.left)
        if len({round(box.bottom, 3) for box in row}) != 1 or any(
                abs(right.left - left.right) > 1e-3 for left, right in zip(row, row[1:])):
            apart += 1
        x = numpy.mean([box.center().x for box in row])
        y = numpy.mean([box.center().y for box in row])
        spread = max(numpy.hypot(box.center().x - x, box.center().y - y) for box in row)
        widest = max(widest, (spread, group))
    print(f"spare_report: {len(groups) - apart} groups in one row of abutting cells, {apart} moved apart by "
          f"legalization, farthest member {widest[0]:.1f} um from its group centre ({widest[1]})", flush=True)

    # Compare with the DEF
    masters, nets = read_def(args.def_file, prefix)
    print(f"spare_report: read {args.def_file}, {len(masters)} components, {len(nets)} nets on spare cells, "
          f"{time.time() - start:.0f} s", flush=True)
    listed = def_groups(masters, prefix)
    found = {group: len(members) for group, members in groups.items()}
    missing = sorted(set(listed) - set(found))
    extra = sorted(set(found) - set(listed))
    uneven = sorted(group for group in set(listed) & set(found) if listed[group] != found[group])
    failures += report("against DEF", not (missing or extra or uneven),
                       f"{len(listed)} groups ({sum(listed.values())} cells) in {args.def_file}, "
                       f"{len(found)} ({sum(found.values())} cells) in the GDS"
                       + (f", missing {' '.join(missing[:5])}" if missing else "")
                       + (f", not in the DEF {' '.join(extra[:5])}" if extra else "")
                       + (f", other cell counts in {' '.join(uneven[:5])}" if uneven else ""))

    # Check the area share
    spare_area = sum(box.area() for name, _, box in cells if name.startswith(prefix))
    cell_area = sum(box.area() for _, _, box in cells)
    target = float(settings["SPARE_AREA_PERCENT"])
    low, high = (1 - AREA_TOLERANCE) * target, (1 + AREA_TOLERANCE) * target
    share = 100 * spare_area / cell_area
    failures += report("area", low <= share <= high,
                       f"{share:.2f}% ({spare_area:.0f} of {cell_area:.0f} um2 of cells), {low:.1f} to {high:.1f}% "
                       "wanted")

    # Measure from every cell centre to the nearest group centre
    limit = float(settings["SPARE_DISTANCE"])
    centres = numpy.array([[box.center().x, box.center().y] for _, _, box in cells])
    if not groups:
        failures += report("distance", False, "no spare groups found")
    else:
        nearest = nearest_distance(centres, group_centres(groups))
        worst = int(numpy.argmax(nearest))
        name, master, _ = cells[worst]
        failures += report("distance", nearest[worst] <= limit,
                           f"largest {nearest[worst]:.1f} um from {name} ({master}) at "
                           f"({centres[worst][0]:.1f}, {centres[worst][1]:.1f}), limit {limit:.0f} um")

    # Find the spares still tied off
    # An ECO connects spare cells in metal only, so the groups stay in place
    # and only the DEF's nets tell a used spare from a free one.
    kinds = list(dict.fromkeys([settings["SPARE_FLOP"]] + settings["SPARE_LOGIC"].split()))
    labels = {master: "flop" if master == settings["SPARE_FLOP"] else master.split("_")[1] for master in kinds}
    tied, holders = tied_cells(masters, nets, read_lef_pins(args.lef, kinds), ties, prefix)
    counts = []
    for master in kinds:
        placed = [name for name, kind in masters.items() if name.startswith(prefix) and kind == master]
        counts.append(f"{sum(name in tied for name in placed)} of {len(placed)} {labels[master]}")
    named = {}
    for name, master, box in cells:
        if name.startswith(prefix):
            named.setdefault(name.rsplit("_", 1)[0], []).append((name, master, box))
    whole = {group: [(master, box) for _, master, box in members] for group, members in named.items()
             if all(name in tied for name, master, _ in members if master not in ties)}
    print(f"spare_report: tied {', '.join(counts)}, {len(whole)} of {len(groups)} groups whole", flush=True)

    # Report the share of the tied cells and the ties that hold them
    tied_area = sum(box.area() for name, _, box in cells if name in tied or name in holders)
    print(f"spare_report: tied cells {100 * tied_area / cell_area:.2f}% of cell area ({tied_area:.0f} um2, "
          f"{len(tied)} cells and {len(holders)} tie cells)", flush=True)

    # Measure to the nearest tied spare of each kind and the nearest whole group
    # A metal-only ECO cannot add spares, so a miss here may stand as a
    # pending row of the layout until the next placement.
    pending = []
    spots = {labels[master]: [[box.center().x, box.center().y] for name, kind, box in cells
                              if kind == master and name in tied] for master in kinds}
    spots["group"] = group_centres(whole).tolist() if whole else []
    for item, points in spots.items():
        what = "whole group" if item == "group" else f"tied {item}"
        if not points:
            passed, detail = False, f"no {what} left"
        else:
            nearest = nearest_distance(centres, points)
            worst = int(numpy.argmax(nearest))
            name, master, _ = cells[worst]
            passed = nearest[worst] <= limit
            detail = (f"largest {nearest[worst]:.1f} um from {name} ({master}) at ({centres[worst][0]:.1f}, "
                      f"{centres[worst][1]:.1f}), {numpy.count_nonzero(nearest > limit)} cells beyond "
                      f"{limit:.0f} um, {len(points)} left")
        key = f"spare_distance_{args.name}_{item}"
        if not passed and key in rows:
            print(f"spare_report: {what:<16} pending {detail}, listed as {key}", flush=True)
            pending.append(key)
        else:
            failures += report(what, passed, detail)

    # Fail on rows under which nothing fails
    for key in sorted(set(rows) - set(pending)):
        failures += report("pending", False, f"{key} is listed in {args.pending}, but nothing under it fails, "
                                             "so the row must be removed")

    verdict = f"FAIL, {failures} checks missed" if failures else "PASS"
    if pending:
        verdict += f", {len(pending)} distances pending in {args.pending},"
    print(f"spare_report: {verdict} in {time.time() - start:.0f} s", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
