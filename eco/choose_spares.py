#!/usr/bin/env python3
# Spare cells for the LLR clamp patch

import argparse
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "scripts"))
from scan_chains import Design, read_def, read_lef_outputs  # noqa: E402

# Cells on the tightest paths take the nearest spares first
ROLE_ORDER = ["lane", "combine", "decode", "configuration", "clamp", "repeat_first", "repeat_second"]

# Repeaters sit at these fractions of the way from the clamp flop to the
# farthest combine
REPEAT_AT = {"repeat_first": 1.0 / 3.0, "repeat_second": 2.0 / 3.0}

# A group that already gives a cell counts as this much farther, to spread
# the patch over many groups
GROUP_PENALTY_UM = 15.0

CLOCK_CELLS = re.compile(r"sg13g2_(buf|inv|dlygate\w*)_\d+$")
BUFFERS = re.compile(r"sg13g2_buf_\d+$")
CHAINS = 16


def plain(name):
    return name.replace("\\", "")


def read_positions(path):
    positions = {}
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    inside = False
    with open(path) as design:
        for line in design:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = component.match(line)
                if match:
                    positions[plain(match.group(1))] = (match.group(2), int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
    return positions


def tcl(value):
    """A Tcl dict or list literal of the value"""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl(str(key))} {tcl(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    if isinstance(value, bool):
        return "1" if value else "0"
    return "{" + str(value) + "}"


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="release 1.0 final DEF")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    patch = json.load(open(args.patch))
    print(f"choose_spares: reading {args.def_path}", flush=True)
    positions = read_positions(args.def_path)
    masters, nets = read_def(args.def_path)
    design = Design({plain(k): v for k, v in masters.items()},
                    {name: [(plain(inst), pin) for inst, pin in pins] for name, pins in nets.items()},
                    read_lef_outputs(args.lef))

    # Spare cells by kind
    spares = {}
    for name, (master, x, y) in positions.items():
        match = re.match(re.escape(args.prefix) + r"(\d+)_\d+$", name)
        if match:
            spares.setdefault(master, []).append((name, f"{args.prefix}{match.group(1)}", (x, y)))
    print("choose_spares: spare cells " + ", ".join(f"{len(v)} {k}" for k, v in sorted(spares.items())))

    cells = {cell["name"]: cell for cell in patch["cells"]}
    driver_of = {}
    for cell in patch["cells"]:
        for net in cell["output"].values():
            driver_of[net] = cell["name"]
    loads_of = {}
    for cell in patch["cells"]:
        for ref in cell["inputs"].values():
            if "new" in ref:
                loads_of.setdefault(ref["new"], []).append(("cell", cell["name"]))
    for rewire in patch["rewires"]:
        if "new" in rewire["net"]:
            loads_of.setdefault(rewire["net"]["new"], []).append(("instance", rewire["instance"]))

    chosen = {}
    used = set()
    group_uses = {}

    def neighbours(cell):
        points = []
        for pin, ref in cell["inputs"].items():
            if "driver" in ref:
                points.append(positions[ref["driver"]][1:])
            elif "new" in ref and driver_of[ref["new"]] in chosen:
                points.append(chosen[driver_of[ref["new"]]]["at"])
        for net in cell["output"].values():
            for kind, name in loads_of.get(net, []):
                if kind == "instance":
                    points.append(positions[name][1:])
                elif name in chosen:
                    points.append(chosen[name]["at"])
        return points

    def final_loads(net):
        """Positions of the loads past the repeaters"""
        points = []
        for kind, name in loads_of.get(net, []):
            if kind == "instance":
                points.append(positions[name][1:])
            elif cells[name]["role"] in REPEAT_AT:
                points += final_loads(next(iter(cells[name]["output"].values())))
            else:
                points.append(chosen[name]["at"])
        return points

    def repeater_anchor(cell):
        source = cell
        while source["role"] in REPEAT_AT:
            source = cells[driver_of[source["inputs"]["A"]["new"]]]
        start = chosen[source["name"]]["at"]
        end = max(final_loads(next(iter(cell["output"].values()))), key=lambda point: distance(point, start))
        fraction = REPEAT_AT[cell["role"]]
        return (start[0] + fraction * (end[0] - start[0]), start[1] + fraction * (end[1] - start[1]))

    def fixed_neighbours(cell):
        points = [positions[ref["driver"]][1:] for ref in cell["inputs"].values() if "driver" in ref]
        for net in cell["output"].values():
            points += [positions[name][1:] for kind, name in loads_of.get(net, []) if kind == "instance"]
        return points

    # Assign the cells whose neighbours are known, tightest roles first
    remaining = sorted(cells, key=lambda name: ROLE_ORDER.index(cells[name]["role"]))
    while remaining:
        ready = [name for name in remaining if neighbours(cells[name])]
        placed_roles = set(cells[name]["role"] for name in remaining)
        if placed_roles <= set(REPEAT_AT):
            ready = [name for name in remaining if cells[name]["role"] == min(placed_roles, key=ROLE_ORDER.index)]
        if not ready:
            sys.exit(f"choose_spares: no placed neighbour for {remaining[:5]}")
        name = min(ready, key=lambda n: (ROLE_ORDER.index(cells[n]["role"]), -len(neighbours(cells[n]))))
        cell = cells[name]
        if cell["role"] in REPEAT_AT:
            anchor = repeater_anchor(cell)
        else:
            # Fixed cells set the anchor where the cell has any, since new neighbours may still move
            points = fixed_neighbours(cell) or neighbours(cell)
            anchor = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        candidates = [s for s in spares.get(cell["kind"], []) if s[0] not in used]
        if not candidates:
            sys.exit(f"choose_spares: no {cell['kind']} left for {name}")
        spare, group, at = min(candidates, key=lambda s: distance(s[2], anchor) + GROUP_PENALTY_UM * group_uses.get(s[1], 0))
        used.add(spare)
        group_uses[group] = group_uses.get(group, 0) + 1
        chosen[name] = {"spare": spare, "group": group, "at": at, "anchor": anchor}
        remaining.remove(name)

    # Distance from each used spare to its loads
    for name, entry in chosen.items():
        loads = []
        for net in cells[name]["output"].values():
            for kind, load in loads_of.get(net, []):
                loads.append(positions[load][1:] if kind == "instance" else chosen[load]["at"])
        entry["load_um"] = round(max((distance(entry["at"], p) for p in loads), default=0.0), 1)

    # Clock each new flop from the nearest leaf of the ungated clk tree
    def ungated(net):
        for _ in range(64):
            source = design.driver(net)
            if source is None:
                return ("PIN", "clk") in design.nets[net]
            master = design.masters[source[0]]
            if not CLOCK_CELLS.match(master):
                return False
            net = design.net_of.get((source[0], "A"))
            if net is None:
                return False
        return False

    flops = [name for name, (master, _, _) in positions.items()
             if master.startswith("sg13g2_sdfrbpq") and not name.startswith(args.prefix)]
    leaf_ok = {}
    clock_sources = []
    for flop in flops:
        net = design.net_of.get((flop, "CLK"))
        if net is None:
            continue
        if net not in leaf_ok:
            leaf_ok[net] = ungated(net)
        if leaf_ok[net]:
            clock_sources.append((flop, positions[flop][1:]))
    print(f"choose_spares: {sum(leaf_ok.values())} of {len(leaf_ok)} flop clock nets lie on the ungated clk tree")

    # Insert each new flop into a scan chain next to a flop of the same leaf
    chain_of = {}
    for chain in range(CHAINS):
        members, _ = design.trace(chain)
        for member in members:
            chain_of[member] = chain
    inserted = {chain: 0 for chain in range(CHAINS)}
    limit = -(-sum(1 for c in cells.values() if c["kind"].startswith("sg13g2_sdfrbpq")) // CHAINS)
    taken = set()
    for name, cell in cells.items():
        if not cell["kind"].startswith("sg13g2_sdfrbpq"):
            continue
        entry = chosen[name]
        reference, _ = min(clock_sources, key=lambda item: distance(item[1], entry["at"]))
        leaf = design.net_of[(reference, "CLK")]
        entry["clock_from"] = reference
        candidates = [f for f in flops if f in chain_of and f not in taken and inserted[chain_of[f]] < limit
                      and not f.startswith("u_tap.")]
        same_leaf = [f for f in candidates if design.net_of.get((f, "CLK")) == leaf]
        following = min(same_leaf or candidates, key=lambda f: distance(positions[f][1:], entry["at"]))
        taken.add(following)
        inserted[chain_of[following]] += 1
        entry["scan_before"] = following
        entry["scan_chain"] = chain_of[following]
        entry["scan_same_leaf"] = bool(same_leaf)

    # Take each existing signal from the copy that the repair buffers left nearest
    def buffered_copies(net):
        copies = [net]
        for inst, pin in design.nets[net]:
            if pin == "A" and BUFFERS.match(design.masters.get(inst, "")):
                following = design.output_net(inst)
                if following is not None:
                    copies += buffered_copies(following)
        return copies

    def source_of(net):
        for _ in range(64):
            driver = design.driver(net)
            if driver is None or not BUFFERS.match(design.masters[driver[0]]):
                return net
            net = design.net_of[(driver[0], "A")]
        return net

    def nearest_copy(net, at):
        def where(copy):
            driver = design.driver(copy)
            return positions[driver[0]][1:] if driver and driver[0] in positions else at
        return min(buffered_copies(net), key=lambda copy: distance(where(copy), at))

    for name, cell in cells.items():
        entry = chosen[name]
        pins = {}
        for pin, ref in cell["inputs"].items():
            if "tie" in ref:
                pins[pin] = {"tie": ref["tie"]}
            elif "new" in ref:
                pins[pin] = {"net": ref["new"]}
            elif "driver" in ref:
                pins[pin] = {"net": plain(nearest_copy(design.net_of[(ref["driver"], ref["pin"])], entry["at"]))}
            elif pin == "CLK":
                pins[pin] = {"net": plain(design.net_of[(entry["clock_from"], "CLK")])}
            elif pin == "SCD":
                pins[pin] = {"net": plain(design.net_of[(entry["scan_before"], "SCD")])}
            else:
                net = source_of(design.net_of[(ref["sibling"], ref["pin"])])
                pins[pin] = {"net": plain(nearest_copy(net, entry["at"]))}
        entry["pins"] = pins
        entry["output"] = cell["output"]

    # Write the choice
    result = {"cells": [], "groups_used": len(group_uses)}
    for name, cell in cells.items():
        entry = chosen[name]
        record = {"cell": name, "kind": cell["kind"], "role": cell["role"], "spare": entry["spare"], "group": entry["group"],
                  "x_um": entry["at"][0], "y_um": entry["at"][1], "load_um": entry["load_um"]}
        for key in ("pins", "output", "clock_from", "scan_before", "scan_chain", "scan_same_leaf"):
            if key in entry:
                record[key] = entry[key]
        result["cells"].append(record)
    result["rewires"] = []
    for rewire in patch["rewires"]:
        ref = rewire["net"]
        result["rewires"].append({"instance": rewire["instance"], "pin": rewire["pin"],
                                  "from": plain(design.net_of[(rewire["instance"], rewire["pin"])]), "net": ref["new"]})
    with open(args.out, "w") as handle:
        json.dump(result, handle, indent=1)
    with open(os.path.splitext(args.out)[0] + ".tcl", "w") as handle:
        handle.write("# Spare cells of the LLR clamp patch, written by eco/choose_spares.py\n")
        handle.write(f"set choice {tcl(result)}\n")
    by_kind = {}
    for record in result["cells"]:
        by_kind.setdefault(record["kind"], []).append(record["load_um"])
    for kind, lengths in sorted(by_kind.items()):
        print(f"choose_spares: {len(lengths):3d} {kind}, farthest load {max(lengths):.1f} um, mean {sum(lengths) / len(lengths):.1f} um")
    print(f"choose_spares: {len(group_uses)} groups used, chains " + " ".join(str(inserted[c]) for c in range(CHAINS)))


if __name__ == "__main__":
    main()
