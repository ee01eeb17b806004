#!/usr/bin/env python3
"""Power by unit and category"""

import argparse
import csv
import json
import re
import statistics
import sys
import time

STANDARD_CELL_PREFIX = "sg13g2_"
STANDARD_OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
MACRO_OUTPUT_MARK = "DOUT"
SCAN_DATA_PINS = {"SCD"}
REGISTER_MARKS = ("dfr", "sdf", "dll", "dlh")
CLOCK_GATE_MARK = "slgcp"
CLOCK_TREE_PREFIXES = ("clkbuf_", "clk_root")
SPARE_PREFIX = "spare_"
TIE_MARK = "_tie"
FILL_PREFIXES = ("FILLER_", "ANTENNA_")
FILL_CELL_MARKS = ("_fill_", "_decap_", "_antenna")

SUM_TOLERANCE_MW = 0.01
# The power check keeps single precision, so a line's parts and its total
# differ by up to about 1e-7 of the total.
LINE_TOLERANCE = 1e-6

TOP_UNITS = {
    "u_distributor": "distributor",
    "u_config": "configuration",
    "u_output": "lanes",
    "u_bist_ctrl": "BIST controller",
    "u_tap": "test access port",
}
SYNCHRONIZER = re.compile(r"u_\w+_sync$")
ENGINE_UNITS = {
    "u_buffer": "symbol buffer",
    "u_forward_correlator": "correlators",
    "u_acquisition_correlator": "correlators",
    "u_forward_metric": "branch metrics forward",
    "u_backward_metric": "branch metrics backward",
    "u_acquisition_metric": "branch metrics acquisition",
    "u_forward_acs": "recursion forward",
    "u_backward_acs": "recursion backward",
    "u_acquisition_acs": "recursion acquisition",
    "u_combine": "combine",
    "u_ctrl": "control",
    "u_store": "metric store",
    "u_march": "BIST march",
}
ENGINE_TOP = "engine top"

# Parts of release 3.0's metric store, by the name inside u_store
STORE_PARTS = [
    (re.compile(r"pairs\["), "metric store macros"),
    (re.compile(r"(pin_q|captures|arrive)"), "metric store read registers"),
    (re.compile(r"(read_metrics|return_pair|returned|u_metrics_gate)"), "metric store pair multiplexer"),
    (re.compile(r"(held|u_held_gate)"), "metric store write buffer"),
    (re.compile(r"(products_late|u_products_gate)"), "metric store products register"),
]
STORE_CONTROL = "metric store control"
split_store = False
ENGINE_NAME = re.compile(r"engines\[(\d+)\]\.u_engine\.(.*)")
GENERATED_NAME = re.compile(r"_\d+_$")

TOP_LEVEL = "top level"
CLOCK_NETWORK = "clock network"
SPARES = "spares, fill and decap"
CATEGORIES = ["clock network", "register", "macro", "combinational"]
SIGNOFF_GROUPS = [("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
                  ("macro", "macro_power_mw"), ("combinational", "combinational_power_mw")]

# Register name without its cell suffix and bit indices
REGISTER_SUFFIX = re.compile(r"\$_\w+$")
BIT_INDEX = re.compile(r"(\[\d+\])+$")


class ParseError(Exception):
    pass


def fail(message):
    print(f"power_breakdown: FAIL, {message}", flush=True)
    sys.exit(1)


def progress(message):
    print(f"power_breakdown: {message}", flush=True)


def read_instances(path):
    instances = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise ParseError(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise ParseError(f"{path} line {number}: {len(fields)} fields, expected 6")
            name, cell = fields[0], fields[1]
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise ParseError(f"{path} line {number}: power of {name} is not a number")
            if abs(internal + switching + leakage - total) > LINE_TOLERANCE * abs(total) + 1e-15:
                raise ParseError(f"{path} line {number}: total of {name} is {total:.6g} W, "
                                 f"but internal + switching + leakage is {internal + switching + leakage:.6g} W")
            if name in instances:
                raise ParseError(f"{path} line {number}: {name} is listed twice")
            instances[name] = (cell, internal, switching, leakage, total)
    return instances


def is_output(master, pin):
    if master.startswith(STANDARD_CELL_PREFIX):
        return pin in STANDARD_OUTPUTS
    return MACRO_OUTPUT_MARK in pin


def read_def(path):
    masters = {}
    nets = []
    declared = {}
    section = None
    statement = []
    net = None
    with open(path) as layout:
        for number, line in enumerate(layout, start=1):
            text = line.strip()
            words = text.split()
            if not words:
                continue

            # Track the section
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                declared[section] = int(words[1])
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue

            # Components: name and master, up to the semicolon
            if section == "COMPONENTS":
                statement.extend(words)
                if statement[-1] != ";":
                    continue
                if statement[0] != "-" or len(statement) < 3:
                    raise ParseError(f"{path} line {number}: cannot read component '{' '.join(statement[:4])}'")
                masters[statement[1].replace("\\", "")] = statement[2]
                statement = []
                continue

            # Nets: connections up to the first option or the semicolon
            if words[0] == "-":
                net = {"name": words[1].replace("\\", ""), "pins": []}
                nets.append(net)
                words = words[2:]
            elif net is None:
                continue
            index = 0
            while index < len(words):
                word = words[index]
                if word in ("+", ";"):
                    net = None
                    break
                if word != "(" or index + 3 >= len(words) or words[index + 3] != ")":
                    raise ParseError(f"{path} line {number}: cannot read the connections of net {net['name']}")
                net["pins"].append((words[index + 1].replace("\\", ""), words[index + 2]))
                index += 4

    for section, count in (("COMPONENTS", len(masters)), ("NETS", len(nets))):
        if section not in declared:
            raise ParseError(f"{path}: no {section} section")
        if declared[section] != count:
            raise ParseError(f"{path}: {section} declares {declared[section]} but holds {count}")
    return masters, nets


def build_graph(masters, nets):
    # Fanout sinks and input drivers of every instance, in netlist order
    sinks = {name: [] for name in masters}
    drivers = {name: [] for name in masters}
    fanout = {name: [] for name in masters}
    for net in nets:
        sources = []
        loads = []
        for instance, pin in net["pins"]:
            if instance == "PIN":
                continue
            if instance not in masters:
                raise ParseError(f"net {net['name']} connects {instance}, which is not a component")
            if is_output(masters[instance], pin):
                sources.append(instance)
            else:
                loads.append((pin, instance))
        # A scan input leads to the next register of the chain, not to the
        # unit that uses the data, so the forward walk skips it
        for source in sources:
            fanout[source].extend(instance for pin, instance in loads)
            sinks[source].extend(instance for pin, instance in loads if pin not in SCAN_DATA_PINS)
        for pin, instance in loads:
            drivers[instance].append((pin, sources))
    for name in drivers:
        drivers[name] = [sources for pin, sources in sorted(drivers[name], key=lambda item: item[0])]
    return fanout, sinks, drivers


def category_of(name, master):
    if name.startswith(CLOCK_TREE_PREFIXES) or CLOCK_GATE_MARK in master:
        return "clock network"
    if not master.startswith(STANDARD_CELL_PREFIX):
        return "macro"
    if any(mark in master for mark in REGISTER_MARKS):
        return "register"
    return "combinational"


def unit_from_name(name):
    # Return the unit that the name gives, or None for a flat or generated name
    match = ENGINE_NAME.match(name)
    if match:
        engine, rest = match.groups()
        first = rest.split(".")[0]
        if GENERATED_NAME.match(first):
            return None
        if split_store and first == "u_store":
            inside = rest[len("u_store."):]
            part = next((label for pattern, label in STORE_PARTS if pattern.match(inside)), STORE_CONTROL)
            return f"engine {engine} {part}"
        return f"engine {engine} {ENGINE_UNITS.get(first, ENGINE_TOP)}"
    if "." not in name:
        return None
    first = name.split(".")[0]
    if first in TOP_UNITS:
        return TOP_UNITS[first]
    if SYNCHRONIZER.match(first):
        return "test access port"
    raise ParseError(f"{name} lies in {first}, which is no known unit")


def walk_forward(pending, named, sinks, drivers):
    # Level by level, a cell takes the first sink resolved one level before it
    resolved = dict(named)
    frontier = list(named)
    while frontier:
        candidates = []
        for cell in frontier:
            for sources in drivers[cell]:
                candidates.extend(source for source in sources if source in pending and source not in resolved)
        level = {}
        for cell in candidates:
            if cell in level:
                continue
            for sink in sinks[cell]:
                if sink in resolved:
                    level[cell] = resolved[sink]
                    break
        resolved.update(level)
        frontier = list(level)
    return {cell: resolved[cell] for cell in pending if cell in resolved}


def walk_backward(cell, named, pending, drivers):
    seen = {cell}
    queue = [cell]
    for current in queue:
        for sources in drivers[current]:
            for source in sources:
                if source in named:
                    return named[source]
                if source in pending and source not in seen:
                    seen.add(source)
                    queue.append(source)
    return None


def read_spare_names(path):
    # Take the patch cell that each used spare stands for
    names = {}
    with open(path) as record:
        rows = csv.DictReader(line for line in record if not line.startswith("#"))
        if not rows.fieldnames or not {"spare", "patch_cell"} <= set(rows.fieldnames):
            raise ParseError(f"{path}: no spare and patch_cell columns")
        for row in rows:
            names[row["spare"]] = row["patch_cell"]
    return names


def assign_units(masters, fanout, spare_names):
    # Name the unit where the name says it
    units = {}
    named = {}
    pending = set()
    spares_used = 0
    for name, master in masters.items():
        if name.startswith(CLOCK_TREE_PREFIXES):
            units[name] = CLOCK_NETWORK
            continue
        if name.startswith(FILL_PREFIXES) or any(mark in master for mark in FILL_CELL_MARKS):
            units[name] = SPARES
            continue

        # A spare that the ECO connected goes by the name of its patch cell, and
        # the group's own ties count as used only where they reach another cell
        label = name
        if name.startswith(SPARE_PREFIX):
            loads = fanout[name]
            if TIE_MARK in master:
                loads = [load for load in loads if not load.startswith(SPARE_PREFIX)]
            if not loads:
                units[name] = SPARES
                continue
            spares_used += 1
            label = spare_names.get(name, name)

        # Combinational cells named at engine level are walked like flat ones
        unit = unit_from_name(label)
        if unit is not None and unit.endswith(ENGINE_TOP) and category_of(name, master) == "combinational":
            unit = None

        # Clock gates stay in the clock network, but their enables lead to their unit
        if unit is not None:
            named[name] = unit
        if CLOCK_GATE_MARK in master:
            units[name] = CLOCK_NETWORK
        elif unit is None:
            pending.add(name)
        else:
            units[name] = unit
    return units, named, pending, spares_used


def unit_order(units):
    engines = sorted({int(unit.split()[1]) for unit in units if unit.startswith("engine ")})
    order = list(TOP_UNITS.values())
    for engine in engines:
        labels = list(dict.fromkeys(ENGINE_UNITS.values()))
        if split_store:
            index = labels.index("metric store")
            labels[index:index + 1] = [label for _, label in STORE_PARTS] + [STORE_CONTROL]
        for label in labels + [ENGINE_TOP]:
            order.append(f"engine {engine} {label}")
    order += [TOP_LEVEL, CLOCK_NETWORK, SPARES]
    return [unit for unit in order if unit in units]


def register_group(name):
    return BIT_INDEX.sub("", REGISTER_SUFFIX.sub("", name))


def print_table(header, rows, widths):
    print("  ".join(f"{title:>{width}}" if index else f"{title:<{width}}"
                    for index, (title, width) in enumerate(zip(header, widths))))
    for row in rows:
        print("  ".join(f"{value:>{width}}" if index else f"{value:<{width}}"
                        for index, (value, width) in enumerate(zip(row, widths))))
    print(flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="per-instance power table of the sign-off")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF of the same layout")
    parser.add_argument("--report", help="sign-off report whose power_mw the sums must match")
    parser.add_argument("--spare-names", help="record of the spares that an ECO used, with their patch cells")
    parser.add_argument("--csv", help="table by unit")
    parser.add_argument("--category-csv", help="table by category")
    parser.add_argument("--groups", type=int, default=10, help="register groups to list")
    parser.add_argument("--split-store", action="store_true",
                        help="give the parts of a metric store of two single-port pairs apart")
    arguments = parser.parse_args()
    global split_store
    split_store = arguments.split_store
    start = time.time()

    # Read the power table and the layout
    try:
        progress(f"reading {arguments.instances}")
        instances = read_instances(arguments.instances)
        progress(f"{len(instances)} instances, reading {arguments.layout}")
        masters, nets = read_def(arguments.layout)
        progress(f"{len(masters)} components, {len(nets)} nets ({time.time() - start:.0f} s)")
        fanout, sinks, drivers = build_graph(masters, nets)
        spare_names = read_spare_names(arguments.spare_names) if arguments.spare_names else {}
        unknown = sorted(set(spare_names) - masters.keys())
        if unknown:
            raise ParseError(f"{arguments.spare_names} names {len(unknown)} spares that are not in the DEF, first {unknown[0]}")
        units, named, pending, spares_used = assign_units(masters, fanout, spare_names)
    except (OSError, ParseError) as error:
        fail(str(error))

    # Hold the table and the layout to each other
    missing = [name for name in instances if name not in masters]
    if missing:
        fail(f"{len(missing)} instances of the power table are not in the DEF, first {missing[0]}")
    unlisted = [name for name in masters if name not in instances]
    if unlisted:
        fail(f"{len(unlisted)} components of the DEF are not in the power table, first {unlisted[0]}")
    changed = [name for name in instances if instances[name][0] != masters[name]]
    if changed:
        fail(f"{len(changed)} instances have another cell in the DEF, first {changed[0]}")

    # Attribute the flat and generated cells
    progress(f"{len(named)} cells named in a unit, {len(pending)} to attribute ({spares_used} used spares)")
    forward = walk_forward(pending, named, sinks, drivers)
    backward = {}
    for cell in sorted(pending - forward.keys()):
        unit = walk_backward(cell, named, pending, drivers)
        if unit is not None:
            backward[cell] = unit
    left = pending - forward.keys() - backward.keys()
    units.update(forward)
    units.update(backward)
    units.update({cell: TOP_LEVEL for cell in left})
    progress(f"{len(forward)} attributed by their fanout, {len(backward)} by their fanin, "
             f"{len(left)} left at top level")

    # Sum by unit and category
    file_total = sum(row[4] for row in instances.values()) * 1e3
    by_unit = {}
    by_category = {category: [0, 0.0, 0.0, 0.0, 0.0] for category in CATEGORIES}
    registers = []
    for name, (cell, internal, switching, leakage, total) in instances.items():
        category = category_of(name, cell)
        unit = units[name]
        row = by_unit.setdefault(unit, {"cells": 0, "registers": 0, "register_power": 0.0, "leakage": 0.0,
                                         "total": 0.0, **dict.fromkeys(CATEGORIES, 0.0)})
        row["cells"] += 1
        row[category] += (internal + switching) * 1e3
        row["leakage"] += leakage * 1e3
        row["total"] += total * 1e3
        if category == "register":
            row["registers"] += 1
            row["register_power"] += total * 1e3
            registers.append((name, unit, total * 1e3, switching))
        sums = by_category[category]
        sums[0] += 1
        sums[1] += internal * 1e3
        sums[2] += switching * 1e3
        sums[3] += leakage * 1e3
        sums[4] += total * 1e3

    # Print and write the table by unit
    order = unit_order(by_unit)
    header = ["unit", "cells", "registers", "register_mw", "combinational_mw", "macro_mw", "clock_mw",
              "leakage_mw", "total_mw", "register_mean_uw"]
    rows = []
    for unit in order:
        row = by_unit[unit]
        mean = row["register_power"] / row["registers"] * 1e3 if row["registers"] else 0.0
        rows.append([unit, row["cells"], row["registers"], f"{row['register']:.3f}",
                     f"{row['combinational']:.3f}", f"{row['macro']:.3f}", f"{row['clock network']:.3f}",
                     f"{row['leakage']:.3f}", f"{row['total']:.3f}", f"{mean:.2f}"])
    unit_sum = sum(row["total"] for row in by_unit.values())
    unit_columns = sum(row[category] for row in by_unit.values() for category in CATEGORIES) + \
        sum(row["leakage"] for row in by_unit.values())
    register_count = sum(row["registers"] for row in by_unit.values())
    register_power = sum(row["register_power"] for row in by_unit.values())
    total_row = ["total", sum(row["cells"] for row in by_unit.values()), register_count] + \
        [f"{sum(row[key] for row in by_unit.values()):.3f}"
         for key in ("register", "combinational", "macro", "clock network", "leakage", "total")] + \
        [f"{register_power / register_count * 1e3:.2f}" if register_count else "0.00"]
    print()
    print_table(header, rows + [total_row], [36, 7, 9, 11, 16, 8, 8, 10, 8, 16])
    if arguments.csv:
        with open(arguments.csv, "w", newline="") as output:
            writer = csv.writer(output)
            writer.writerow(header)
            writer.writerows(rows)
        progress(f"table by unit written to {arguments.csv}")

    # Engine subtotals
    engines = sorted({unit.split()[1] for unit in by_unit if unit.startswith("engine ")})
    for engine in engines:
        subtotal = sum(row["total"] for unit, row in by_unit.items() if unit.startswith(f"engine {engine} "))
        count = sum(row["registers"] for unit, row in by_unit.items() if unit.startswith(f"engine {engine} "))
        progress(f"engine {engine}: {subtotal:.3f} mW, {count} registers")

    # Print and write the table by category
    header = ["category", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "share_pct"]
    columns = [sum(sums[index] for sums in by_category.values()) for index in range(5)]
    category_sum = columns[4]
    rows = [[category] + [by_category[category][0]] + [f"{value:.3f}" for value in by_category[category][1:]] +
            [f"{100 * by_category[category][4] / category_sum:.1f}" if category_sum else "0.0"]
            for category in CATEGORIES]
    print()
    print_table(header, rows + [["total", columns[0]] + [f"{value:.3f}" for value in columns[1:]] + ["100.0"]],
                [14, 7, 12, 13, 11, 9, 10])
    if arguments.category_csv:
        with open(arguments.category_csv, "w", newline="") as output:
            writer = csv.writer(output)
            writer.writerow(header)
            writer.writerows(rows)
        progress(f"table by category written to {arguments.category_csv}")

    # Registers whose output holds against those whose output toggles
    header = ["registers", "count", "total_mw", "median_uw", "p90_uw"]
    rows = []
    for label, chosen in (("output holds", [row for row in registers if row[3] == 0.0]),
                          ("output toggles", [row for row in registers if row[3] > 0.0])):
        powers = sorted(row[2] * 1e3 for row in chosen)
        if powers:
            rows.append([label, len(powers), f"{sum(powers) / 1e3:.3f}", f"{statistics.median(powers):.2f}",
                         f"{powers[int(0.9 * (len(powers) - 1))]:.2f}"])
    print_table(header, rows, [16, 7, 10, 10, 8])

    # Largest register groups, engines by engine 0 alone
    groups = {}
    for name, unit, power, switching in registers:
        if name not in named or unit.startswith("engine ") and not unit.startswith("engine 0 "):
            continue
        group = groups.setdefault(register_group(spare_names.get(name, name)), [unit, 0, 0.0])
        group[1] += 1
        group[2] += power
    largest = sorted(groups.items(), key=lambda item: -item[1][2])[:arguments.groups]
    header = ["register group", "unit", "count", "mw", "uw_per_flop"]
    rows = [[group, unit, count, f"{power:.3f}", f"{power / count * 1e3:.2f}"]
            for group, (unit, count, power) in largest]
    print_table(header, rows, [52, 32, 6, 7, 11])

    # Hold the sums to the table and the sign-off's figure
    progress(f"power table total {file_total:.3f} mW, units {unit_sum:.3f} mW (columns {unit_columns:.3f}), "
             f"categories {category_sum:.3f} mW")
    failed = False
    for label, value in (("units", unit_sum), ("unit columns", unit_columns), ("categories", category_sum)):
        if abs(value - file_total) > SUM_TOLERANCE_MW:
            print(f"power_breakdown: FAIL, {label} sum to {value:.3f} mW against the table's {file_total:.3f} mW")
            failed = True
    if arguments.report:
        try:
            figures = json.load(open(arguments.report))["figures"]
            reported = figures["power_mw"]
        except (OSError, ValueError, KeyError) as error:
            fail(f"cannot read power_mw from {arguments.report} ({error})")
        progress(f"sign-off figure {reported:.3f} mW")
        shown = [f"{label} {figures[key]:.3f} mW" for label, key in SIGNOFF_GROUPS if key in figures]
        if shown:
            progress("sign-off's own groups: " + ", ".join(shown))
        if abs(reported - file_total) > SUM_TOLERANCE_MW:
            print(f"power_breakdown: FAIL, the table sums to {file_total:.3f} mW against the sign-off's {reported:.3f} mW")
            failed = True
    if failed:
        sys.exit(1)
    progress(f"PASS, sums agree within {SUM_TOLERANCE_MW} mW ({time.time() - start:.0f} s)")


if __name__ == "__main__":
    main()
