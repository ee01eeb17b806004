#!/usr/bin/env python3
# Spare cells of the LLR clamp patch, as a table

import argparse
import csv
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spares", help="the choice that eco/choose_spares.py wrote")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    choice = json.load(open(args.spares))
    cells = list(choice["cells"])

    # Add the inverter pairs that only the layout has
    for pair in choice.get("inverter_pairs", []):
        for stage in ("first", "second"):
            cells.append({"kind": "sg13g2_inv_1", "group": pair["group"], "spare": pair[stage],
                          "cell": f"{pair['output']} {stage} inverter", "role": pair["purpose"],
                          "x_um": pair["x_um"], "y_um": pair["y_um"], "load_um": 0.0})
    rows = sorted(cells, key=lambda cell: (cell["kind"], int(cell["group"].split("_")[-1]), cell["spare"]))
    with open(args.out, "w", newline="") as handle:
        handle.write("# Spare cells used by the first ECO, written by eco/patch_record.py from make eco1's choice\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["kind", "group", "spare", "patch_cell", "role", "x_um", "y_um", "farthest_load_um"])
        # An inverter pair's load distance is not measured, and reads 0
        for cell in rows:
            writer.writerow([cell["kind"], cell["group"], cell["spare"], cell["cell"], cell["role"],
                             f"{cell['x_um']:.2f}", f"{cell['y_um']:.2f}", f"{cell['load_um']:.1f}"])

    # Summarize by kind
    kinds = {}
    for cell in rows:
        kinds.setdefault(cell["kind"], []).append(cell["load_um"])
    for kind, lengths in sorted(kinds.items()):
        print(f"patch_record: {kind:18s} {len(lengths):3d} cells, farthest load {max(lengths):7.1f} um, "
              f"mean {sum(lengths) / len(lengths):6.1f} um")
    print(f"patch_record: {len(rows)} cells in {len(set(cell['group'] for cell in rows))} groups, wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
