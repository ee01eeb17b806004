#!/usr/bin/env python3
"""Density report of a GDS against the kit's density rules."""

import argparse
import json
import math
import os
import sys
import time

import klayout.db as db

# Layers and their rules
# Each layer counts its drawing and its fill (datatype 22). The rule names
# are the keys of the kit's rule values: global minimum and maximum, then the
# window minimum, maximum and size, where the kit has a window rule. Layers
# without a window rule still show their extreme windows.
LAYERS = [
    ("Activ", 1, ("AFil_g", "AFil_g1"), ("AFil_g2", "AFil_g3", "AFil_g_w")),
    ("GatPoly", 5, ("GFil_g", None), None),
    ("Metal1", 8, ("M1_j", "M1_k"), ("MFil_h", "MFil_k", "MFil_h_w")),
    ("Metal2", 10, ("Mn_j", "Mn_k"), ("MFil_h", "MFil_k", "MFil_h_w")),
    ("Metal3", 30, ("Mn_j", "Mn_k"), ("MFil_h", "MFil_k", "MFil_h_w")),
    ("Metal4", 50, ("Mn_j", "Mn_k"), ("MFil_h", "MFil_k", "MFil_h_w")),
    ("Metal5", 67, ("Mn_j", "Mn_k"), ("MFil_h", "MFil_k", "MFil_h_w")),
    ("TopMetal1", 126, ("TM1_c", "TM1_d"), None),
    ("TopMetal2", 134, ("TM2_c", "TM2_d"), None),
    ("LBE", 157, (None, "LBE_i"), None),
]
FILL_DATATYPE = 22
RULES = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json"
PROCESS_RULES = "ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json"


class Areas(db.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, ix, iy, tile, value, dbu, clip):
        self.areas[(ix, iy)] = value * dbu * dbu


def read_rules():
    root = os.environ["PDK_ROOT"]
    rules = {}
    for name in (RULES, PROCESS_RULES):
        with open(os.path.join(root, name)) as file:
            rules.update(json.load(file)["drc_rules"])
    return rules


def tile_areas(layout, top, number, origin, step, count, threads):
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = layout.dbu
    processor.frame = db.DBox(origin[0], origin[1], origin[0] + count[0] * step, origin[1] + count[1] * step)
    processor.tile_size(step, step)
    processor.tile_origin(*origin)
    processor.tiles(*count)
    inputs = []
    for datatype in (0, FILL_DATATYPE):
        index = layout.find_layer(number, datatype)
        if index is not None:
            name = f"layer{datatype}"
            processor.input(name, layout, top.cell_index(), index)
            inputs.append(name)
    receiver = Areas()
    processor.output("areas", receiver)
    shapes = " + ".join(inputs) if inputs else "Region.new"
    processor.queue(f"_output(areas, (({shapes}) & _tile).area)")
    processor.execute(f"density of layer {number}")
    return receiver.areas


def window_starts(low, length, size, step):
    # Step from the lower left, and add a window flush with the far edge
    # where the steps fall short of it, as the kit's deck does
    count = max(1 + int((length - size) // step), 1)
    starts = [low + i * step for i in range(count)]
    if length > size + (count - 1) * step + 1e-6:
        starts.append(low + length - size)
    return starts


def window_densities(layout, top, number, die, size, step, threads):
    # Sum each window from four tiles of half its size, with one tiling for
    # the stepped windows and one for each strip flush with an edge. The first
    # tiling covers the whole die and gives the global area too.
    x_starts = window_starts(die.left, die.width(), size, step)
    y_starts = window_starts(die.bottom, die.height(), size, step)
    x_base = [x for x in x_starts if abs((x - die.left) / step - round((x - die.left) / step)) < 1e-6]
    y_base = [y for y in y_starts if abs((y - die.bottom) / step - round((y - die.bottom) / step)) < 1e-6]
    densities = {}
    total = None
    for x_group in (x_base, [x for x in x_starts if x not in x_base]):
        for y_group in (y_base, [y for y in y_starts if y not in y_base]):
            if not x_group or not y_group:
                continue
            origin = (x_group[0], y_group[0])
            count = (round((x_group[-1] - origin[0]) / step) + 2, round((y_group[-1] - origin[1]) / step) + 2)
            if total is None:
                count = (max(count[0], math.ceil(die.width() / step - 1e-6)),
                         max(count[1], math.ceil(die.height() / step - 1e-6)))
            areas = tile_areas(layout, top, number, origin, step, count, threads)
            if total is None:
                total = sum(areas.values())
            for x in x_group:
                for y in y_group:
                    i = round((x - origin[0]) / step)
                    j = round((y - origin[1]) / step)
                    area = sum(areas.get((i + di, j + dj), 0.0) for di in (0, 1) for dj in (0, 1))
                    densities[(x, y)] = 100 * area / (size * size)
    return densities, total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()
    start = time.time()

    rules = read_rules()
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    die = top.dbbox()
    print(f"density: {args.gds}, {args.top}, {die.width():.0f} x {die.height():.0f} um", flush=True)

    # Step windows by half their size from the lower left corner
    size = rules["MFil_h_w"]
    if rules["AFil_g_w"] != size:
        sys.exit("density: FAIL, the Activ and metal windows differ in size, which this report does not handle")
    if die.width() < size or die.height() < size:
        sys.exit(f"density: FAIL, the die is smaller than the {size:g} um window")
    step = size / 2

    failed = []
    for name, number, (low_key, high_key), window in LAYERS:
        densities, area = window_densities(layout, top, number, die, size, step, args.threads)
        total = 100 * area / die.area()
        low = 100 * rules[low_key] if low_key else 0.0
        high = 100 * rules[high_key] if high_key else 100.0
        verdict = "PASS" if low <= total <= high else "FAIL"
        if verdict == "FAIL":
            failed.append(f"{name} global {total:.1f}% outside {low:.0f} to {high:.0f}%")
        line = f"{name:<10} global {total:5.1f}% ({low:.0f} to {high:.0f})"

        # Check every window
        least = min(densities, key=densities.get)
        most = max(densities, key=densities.get)
        if window:
            window_low, window_high = 100 * rules[window[0]], 100 * rules[window[1]]
            for corner, density in densities.items():
                if not window_low <= density <= window_high:
                    failed.append(f"{name} window at ({corner[0]:.0f}, {corner[1]:.0f}) {density:.1f}% "
                                  f"outside {window_low:.0f} to {window_high:.0f}%")
                    verdict = "FAIL"
            limits = f"({window_low:.0f} to {window_high:.0f})"
        else:
            limits = "(no window rule)"
        line += (f", {len(densities)} windows {densities[least]:5.1f}% at ({least[0]:.0f}, {least[1]:.0f}) to "
                 f"{densities[most]:5.1f}% at ({most[0]:.0f}, {most[1]:.0f}) {limits}")
        line += f"  {verdict}"
        print(f"density: {line}", flush=True)

    print(f"density: {len(LAYERS)} layers in {time.time() - start:.0f} s", flush=True)
    for miss in failed:
        print(f"density: miss: {miss}")
    print(f"density: {'FAIL' if failed else 'PASS'}, {len(failed)} misses")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
