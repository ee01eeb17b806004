#!/usr/bin/env python3
"""Spare-cell spacing and area share on the final GDS."""

import argparse
import fnmatch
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


def def_groups(path, prefix):
    # Count the spare components of the DEF by group
    groups = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.lstrip().startswith("- " + prefix):
            name = line.split()[1]
            group = name.rsplit("_", 1)[0]
            groups[group] = groups.get(group, 0) + 1
    return groups


def spare_groups(cells, prefix):
    groups = {}
    for name, master, box in cells:
        if name.startswith(prefix):
            groups.setdefault(name.rsplit("_", 1)[0], []).append((master, box))
    return groups


def group_centres(groups):
    return numpy.array([[numpy.mean([box.center().x for _, box in members]),
                         numpy.mean([box.center().y for _, box in members])] for members in groups.values()])


def remove_group(layout, top, prefix, output):
    # Find the group whose loss leaves a cell farthest from the others
    cells, _, _ = read_cells(layout, top)
    groups = spare_groups(cells, prefix)
    if len(groups) < 2:
        sys.exit("spare_report: FAIL, fewer than two spare groups, none to remove")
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
    chosen = list(groups)[int(numpy.argmax(loss))]

    # Delete its cells from a copy of the GDS
    removed = 0
    for inst in list(top.each_inst()):
        name = inst.property(NAME_PROPERTY)
        if name is not None and str(name).rsplit("_", 1)[0] == chosen:
            inst.delete()
            removed += 1
    layout.write(output)
    print(f"spare_report: removed {chosen} ({removed} cells), which leaves a cell {max(loss):.1f} um from the "
          f"next group, wrote {output}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", help="DEF whose spare groups the GDS must match")
    parser.add_argument("--remove-group", metavar="OUT",
                        help="write a copy of the GDS without the spare group whose loss leaves a cell farthest "
                             "from the others to OUT, and stop")
    args = parser.parse_args()
    start = time.time()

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
    if args.def_file:
        listed = def_groups(args.def_file, prefix)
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
    if not groups:
        failures += report("distance", False, "no spare groups found")
    else:
        spots = group_centres(groups)
        centres = numpy.array([[box.center().x, box.center().y] for _, _, box in cells])
        nearest = numpy.full(len(centres), numpy.inf)
        for x, y in spots:
            numpy.minimum(nearest, numpy.hypot(centres[:, 0] - x, centres[:, 1] - y), out=nearest)
        worst = int(numpy.argmax(nearest))
        name, master, _ = cells[worst]
        failures += report("distance", nearest[worst] <= limit,
                           f"largest {nearest[worst]:.1f} um from {name} ({master}) at "
                           f"({centres[worst][0]:.1f}, {centres[worst][1]:.1f}), limit {limit:.0f} um")

    print(f"spare_report: {'FAIL, ' + str(failures) + ' checks missed' if failures else 'PASS'} "
          f"in {time.time() - start:.0f} s", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
