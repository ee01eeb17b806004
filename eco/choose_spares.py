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
ROLE_ORDER = ["lane", "combine", "decode", "configuration", "clamp", "repeat_3", "repeat_4", "repeat_1", "repeat_2"]

# Repeaters of the clamp: the third sits at the combine that takes it, the
# fourth halfway on to the other combine, and the first two at a third and two
# thirds of the way from the clamp flop to the third
REPEATERS = ["repeat_1", "repeat_2", "repeat_3", "repeat_4"]

# Limit of loads on a net, the kit's fanout limit
FANOUT_LIMIT = 8

# New flops within this distance share a clock inverter pair
CLUSTER_RADIUS_UM = 350.0

# A group that already gives a cell counts as this much farther, to spread
# the patch over many groups
GROUP_PENALTY_UM = 15.0

CLOCK_CELLS = re.compile(r"sg13g2_(buf|inv|dlygate\w*)_\d+$")
BUFFERS = re.compile(r"sg13g2_buf_\d+$")
INVERTERS = re.compile(r"sg13g2_inv_\d+$")
CHAINS = 16


def plain(name):
    return name.replace("\\", "")


def read_positions(path):
    positions = {}
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+.*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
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

    def repeater(cell, stage):
        """The repeater of the same bit at another stage"""
        return cells[cell["name"].replace(cell["role"], f"repeat_{stage}")]

    def load_centroid(cell):
        points = []
        for net in cell["output"].values():
            for kind, name in loads_of.get(net, []):
                if kind == "cell" and cells[name]["role"] not in REPEATERS:
                    points.append(chosen[name]["at"])
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def repeater_anchor(cell):
        stage = REPEATERS.index(cell["role"]) + 1
        if stage == 3:
            return load_centroid(cell)
        if stage == 4:
            start = chosen[repeater(cell, 3)["name"]]["at"]
            end = load_centroid(cell)
            return ((start[0] + end[0]) / 2, (start[1] + end[1]) / 2)
        source = cells[driver_of[repeater(cell, 1)["inputs"]["A"]["new"]]]
        start = chosen[source["name"]]["at"]
        end = chosen[repeater(cell, 3)["name"]]["at"]
        fraction = stage / 3.0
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
        left_roles = set(cells[name]["role"] for name in remaining)
        if left_roles <= set(REPEATERS):
            ready = [name for name in remaining if cells[name]["role"] == min(left_roles, key=ROLE_ORDER.index)]
        else:
            ready = [name for name in ready if cells[name]["role"] not in REPEATERS]
        if not ready:
            sys.exit(f"choose_spares: no placed neighbour for {remaining[:5]}")
        name = min(ready, key=lambda n: (ROLE_ORDER.index(cells[n]["role"]), -len(neighbours(cells[n]))))
        cell = cells[name]
        if cell["role"] in REPEATERS:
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

    added = {}

    def loads(net):
        """Pins that the net drives now, and the ones the patch adds"""
        if net not in design.nets:
            return added.get(net, 0)
        driver = design.driver(net)
        count = sum(1 for inst, pin in design.nets[net] if inst in design.masters and (inst, pin) != driver)
        return count + added.get(net, 0)

    # Find the clock nets one level above the leaves of the ungated clk tree
    def ungated(net):
        for _ in range(64):
            source = design.driver(net)
            if source is None:
                return ("PIN", "clk") in design.nets[net]
            if not CLOCK_CELLS.match(design.masters[source[0]]):
                return False
            net = design.net_of.get((source[0], "A"))
            if net is None:
                return False
        return False

    def drives_flops(net):
        return any(pin == "CLK" and design.masters.get(inst, "").startswith("sg13g2_sdfrbpq") for inst, pin in design.nets[net])

    branch_nets = []
    for net in design.nets:
        driver = design.driver(net)
        if driver is None or not CLOCK_CELLS.match(design.masters[driver[0]]) or driver[0] not in positions:
            continue
        leaves = [design.output_net(inst) for inst, pin in design.nets[net]
                  if pin == "A" and CLOCK_CELLS.match(design.masters.get(inst, ""))]
        if any(leaf is not None and drives_flops(leaf) for leaf in leaves) and ungated(net):
            branch_nets.append((net, positions[driver[0]][1:]))
    print(f"choose_spares: {len(branch_nets)} nets of the ungated clk tree feed leaf buffers")

    # Group the new flops into clusters of up to eight, each stitched into a chain
    flop_cells = [name for name, cell in cells.items() if cell["kind"].startswith("sg13g2_sdfrbpq")]
    clusters = []

    def centre(members):
        points = [chosen[member]["at"] for member in members]
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    for name in sorted(flop_cells, key=lambda n: chosen[n]["at"]):
        at = chosen[name]["at"]
        near = [c for c in clusters if len(c) < FANOUT_LIMIT and distance(centre(c), at) < CLUSTER_RADIUS_UM]
        if near:
            min(near, key=lambda c: distance(centre(c), at)).append(name)
        else:
            clusters.append([name])

    # Clock each new flop from the nearest net above the leaves with a load to spare
    # The leaves carry the kit's limit of eight loads almost everywhere, so
    # the new flops take their clock one buffer earlier than their neighbours.
    for name in flop_cells:
        at = chosen[name]["at"]
        open_nets = [item for item in branch_nets if loads(item[0]) < FANOUT_LIMIT]
        source, _ = min(open_nets, key=lambda item: distance(item[1], at))
        added[source] = added.get(source, 0) + 1
        chosen[name]["clock_net"] = plain(source)
    print(f"choose_spares: {len(clusters)} flop clusters of " + ", ".join(str(len(c)) for c in clusters))

    def take_inverter_pair(at):
        """Two free inverters of the group nearest the point"""
        free = {}
        for spare, group, place in spares["sg13g2_inv_1"]:
            if spare not in used:
                free.setdefault(group, []).append((spare, place))
        group = min((g for g, cells_free in free.items() if len(cells_free) >= 2), key=lambda g: distance(free[g][0][1], at))
        pair = [free[group][0], free[group][1]]
        used.update(spare for spare, _ in pair)
        group_uses[group] = group_uses.get(group, 0) + 2
        return group, pair

    # Stitch each cluster into a scan chain ahead of the nearest chain flop
    # Each cluster takes a chain of its own, so the chains stay within the
    # cluster size of each other.
    flops = [name for name, (master, _, _) in positions.items()
             if master.startswith("sg13g2_sdfrbpq") and not name.startswith(args.prefix)]
    chain_of = {}
    for chain in range(CHAINS):
        members, _ = design.trace(chain)
        for member in members:
            chain_of[member] = chain
    chains_taken = set()
    scan_rewires = []
    relief_rewires = []
    inverter_pairs = []
    for members in clusters:
        middle = centre(members)
        candidates = [f for f in flops if f in chain_of and chain_of[f] not in chains_taken and not f.startswith("u_tap.")]
        following = min(candidates, key=lambda f: distance(positions[f][1:], middle))
        chains_taken.add(chain_of[following])
        order = sorted(members, key=lambda member: -distance(chosen[member]["at"], positions[following][1:]))
        previous = None
        for member in order:
            chosen[member]["scan_chain"] = chain_of[following]
            chosen[member]["scan_from"] = previous
            previous = member
        chosen[order[0]]["scan_first_of"] = following

        # Delay the chain's way back out of the cluster
        # The cluster's clock is one buffer early, so an inverter pair holds
        # the data for the flop that follows on its later clock.
        delay = f"eco1_net_scan_delay_{len(inverter_pairs)}"
        group, pair = take_inverter_pair(positions[following][1:])
        inverter_pairs.append({"purpose": "scan delay", "first": pair[0][0], "second": pair[1][0], "group": group,
                               "x_um": pair[0][1][0], "y_um": pair[0][1][1], "source": cells[previous]["output"]["Q"],
                               "middle": f"{delay}_middle", "output": delay})
        scan_rewires.append({"instance": following, "pin": "SCD", "from": plain(design.net_of[(following, "SCD")]),
                             "net": delay})

    # Take each existing signal from the copy that the repair buffers left nearest
    # Repair builds some trees from inverter pairs, so a copy is any net that
    # an even number of inverters and any buffers separate from the signal.
    def tree_nets(net, parity=0):
        found = [(net, parity)]
        for inst, pin in design.nets[net]:
            master = design.masters.get(inst, "")
            if pin == "A" and (BUFFERS.match(master) or INVERTERS.match(master)):
                following = design.output_net(inst)
                if following is not None:
                    found += tree_nets(following, parity ^ bool(INVERTERS.match(master)))
        return found

    def source_of(net):
        """The top of the buffer and inverter tree above the net, and the inversions between"""
        parity = 0
        for _ in range(64):
            driver = design.driver(net)
            if driver is None:
                break
            master = design.masters[driver[0]]
            if not (BUFFERS.match(master) or INVERTERS.match(master)):
                break
            parity ^= bool(INVERTERS.match(master))
            net = design.net_of[(driver[0], "A")]
        return net, parity

    def buffered_copies(net):
        top, parity = source_of(net)
        return [copy for copy, inverted in tree_nets(top) if inverted == parity]

    def reach(copy, at):
        """Distance from the point to the nearest pin of the net"""
        points = [positions[inst][1:] for inst, pin in design.nets[copy] if inst in positions]
        return min((distance(point, at) for point in points), default=float("inf"))

    def nearest_copy(net, at, limit=FANOUT_LIMIT):
        copies = [copy for copy in buffered_copies(net) if loads(copy) < limit]
        if not copies:
            return relieve(net, at)
        copy = min(copies, key=lambda copy: reach(copy, at))
        added[copy] = added.get(copy, 0) + 1
        return copy

    # Relieve a net at its fanout limit with an inverter pair
    # The pair takes one of the net's loads, a scan input where there is one,
    # and serves the patch beside it.
    relief = {}

    def relieve(net, at):
        if net in relief and loads(relief[net]) < FANOUT_LIMIT:
            added[relief[net]] += 1
            return relief[net]
        driver = design.driver(net)
        sinks = [(inst, pin) for inst, pin in design.nets[net] if inst in design.masters and (inst, pin) != driver]
        moved = min(sinks, key=lambda sink: (sink[1] != "SCD", distance(positions[sink[0]][1:], at)))
        group, pair = take_inverter_pair(at)
        buffered = f"eco1_net_relief_{len(inverter_pairs)}"
        inverter_pairs.append({"purpose": "relief", "first": pair[0][0], "second": pair[1][0], "group": group,
                               "x_um": pair[0][1][0], "y_um": pair[0][1][1], "source": plain(net),
                               "middle": f"{buffered}_middle", "output": buffered})
        relief_rewires.append({"instance": moved[0], "pin": moved[1], "from": plain(net), "net": buffered})
        relief[buffered] = buffered
        relief[net] = buffered
        added[buffered] = 2
        return buffered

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
                pins[pin] = {"net": entry["clock_net"]}
            elif pin == "SCD":
                if entry["scan_from"] is None:
                    pins[pin] = {"net": plain(design.net_of[(entry["scan_first_of"], "SCD")])}
                else:
                    pins[pin] = {"net": cells[entry["scan_from"]]["output"]["Q"]}
            else:
                # Reset and scan enable come from the nearest buffer of their tree with a load to spare
                pins[pin] = {"net": plain(nearest_copy(design.net_of[(ref["sibling"], ref["pin"])], entry["at"]))}
        entry["pins"] = pins
        entry["output"] = cell["output"]

    # Write the choice
    result = {"cells": [], "groups_used": len(group_uses)}
    for name, cell in cells.items():
        entry = chosen[name]
        record = {"cell": name, "kind": cell["kind"], "role": cell["role"], "spare": entry["spare"], "group": entry["group"],
                  "x_um": entry["at"][0], "y_um": entry["at"][1], "load_um": entry["load_um"]}
        for key in ("pins", "output", "clock_net", "scan_chain", "scan_from"):
            if key in entry:
                record[key] = entry[key]
        result["cells"].append(record)
    result["inverter_pairs"] = inverter_pairs
    result["rewires"] = list(scan_rewires) + list(relief_rewires)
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
    print(f"choose_spares: {len(group_uses)} groups used, new flops stitched into chains {sorted(chains_taken)}")


if __name__ == "__main__":
    main()
