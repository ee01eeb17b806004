#!/usr/bin/env python3
"""Group failing setup endpoints by timing class.

scripts/timing_groups.tcl lists the worst path into each failing endpoint of
one mode (slack, startpoint, endpoint, clocks). This script puts each
endpoint into the first class whose rule matches, in the order below, and
writes a table of the classes with the worst slack, the total negative slack
and the endpoint count, and the place of each class's worst path in the list.

An endpoint that no rule takes fails the run, and so does a line that does
not parse: every failing endpoint has a class.

  timing_groups.py classify --endpoints LIST --mode MODE --table OUT --worst OUT
  timing_groups.py table --tables T1 T2 ... --out OUT
"""

import argparse
import re
import sys

ENGINE = r"engines\[\d\]\.u_engine\."
RECURSIONS = r"u_(forward|acquisition|backward)_acs"
METRICS = r"u_(forward|acquisition|backward)_metric"
CORRELATORS = r"u_(forward|acquisition)_correlator"
TEST_PORTS = r"(jtag_\w+|scan_\w+(\[\d+\])?|test_mode)"

# (class, startpoint pattern, endpoint pattern), first match wins.
# Startpoints are register clock pins or ports, endpoints register data,
# reset or clock-gate pins, macro pins or ports; names have their escapes
# taken out first.
RULES = [
    # Asynchronous reset release and the reset ports, by the pin they reach
    ("reset release from the synchronizer", r"u_reset_sync\.", r".*/(RESET_B|SET_B)$"),
    ("reset ports", r"(rst_n|jtag_trst_n)$", r".*"),
    ("test ports", TEST_PORTS + r"$", r".*"),
    ("test ports", r".*", TEST_PORTS + r"$"),
    # Clock-gate enables
    ("clock-gate enables", r".*", r".*u_gate\.u_cell/GATE$|.*_gate\.u_cell/GATE$"),
    # Configuration copies in the engines
    ("energy copy into the recursions", ENGINE + r"energy", ENGINE + RECURSIONS + r"\."),
    ("energy copy into the combine's first stage", ENGINE + r"energy", ENGINE + r"u_combine\."),
    ("tap copy into the correlators", ENGINE + r"tap", ENGINE + CORRELATORS + r"\."),
    ("scale and clamp copy into the combine", ENGINE + r"(scale|clamp)", ENGINE + r"u_combine\."),
    ("configuration copies, other", ENGINE + r"(energy|tap|scale|clamp)", r".*"),
    # Recursions
    ("recursion loops", ENGINE + r"(?P<unit>" + RECURSIONS + r")\.", ENGINE + "{unit}" + r"\."),
    ("folded-sum registers into the recursions", ENGINE + METRICS + r"\.", ENGINE + RECURSIONS + r"\."),
    # Combine
    ("store read into the combine", ENGINE + r"u_store\.", ENGINE + r"u_combine\."),
    ("recursion metrics into the combine", ENGINE + RECURSIONS + r"\.", ENGINE + r"u_combine\."),
    ("folded-sum registers into the combine", ENGINE + METRICS + r"\.", ENGINE + r"u_combine\."),
    ("combine's later stages", ENGINE + r"u_combine\.", ENGINE + r"u_combine\."),
    # Branch metrics and correlators
    ("store read into the backward metric", ENGINE + r"u_store\.", ENGINE + r"u_backward_metric\."),
    ("seed products into the backward metric", ENGINE + METRICS + r"\.", ENGINE + r"u_backward_metric\."),
    ("branch metric registers", ENGINE + METRICS + r"\.", ENGINE + METRICS + r"\."),
    ("symbol buffer read into the correlators", ENGINE + r"u_buffer\.", ENGINE + CORRELATORS + r"\."),
    ("correlators into the branch metrics", ENGINE + CORRELATORS + r"\.", ENGINE + METRICS + r"\."),
    # Memory test and the store
    ("march compares", ENGINE + r"u_(march|store)\.", ENGINE + r"u_march\."),
    ("store macro pins", r".*", ENGINE + r"u_store\..*u_macro/"),
    ("store internal", ENGINE + r"u_store\.", ENGINE + r"u_store\."),
    # Engine control and the distributor
    ("engine control", ENGINE + r"u_ctrl\.", ENGINE),
    ("distributor into the engines", r"u_distributor\.", ENGINE),
    ("distributor", r"u_distributor\.", r"u_distributor\."),
    ("configuration unit", r"u_config\.", r".*"),
    ("output stage", r".*", r"u_output\.|out_\w+"),
    ("input ports", r"in_\w+", r".*"),
]
# An endpoint pattern with {unit} takes the unit that the startpoint matched.
COMPILED = [(name, re.compile(start), None if "{unit}" in end else re.compile(end), end)
            for name, start, end in RULES]


def plain(name):
    return name.replace("\\", "")


def classify(start, end):
    for name, start_re, end_re, end_pattern in COMPILED:
        start_match = start_re.match(start)
        if not start_match:
            continue
        if end_re is None:
            unit = start_match.group("unit")
            if re.match(end_pattern.replace("{unit}", re.escape(unit)), end):
                return name
            continue
        if end_re.match(end):
            return name
    return None


def read_endpoints(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:3] != ["slack", "startpoint", "endpoint"]:
            raise SystemExit(f"timing_groups: FAIL, {path} has no header line")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise SystemExit(f"timing_groups: FAIL, {path} line {number} does not parse: {line!r}")
            try:
                slack = float(fields[0])
            except ValueError:
                raise SystemExit(f"timing_groups: FAIL, {path} line {number} has no slack: {line!r}")
            rows.append((slack, plain(fields[1]), plain(fields[2])))
    return rows


def command_classify(args):
    rows = read_endpoints(args.endpoints)
    groups = {}
    unclassed = []
    for index, (slack, start, end) in enumerate(rows):
        name = classify(start, end)
        if name is None:
            unclassed.append((slack, start, end))
            continue
        group = groups.setdefault(name, {"worst": slack, "tns": 0.0, "count": 0, "index": index,
                                         "start": start, "end": end})
        group["tns"] += slack
        group["count"] += 1
        if slack < group["worst"]:
            group.update(worst=slack, index=index, start=start, end=end)
    with open(args.table, "w") as handle:
        handle.write(f"# mode {args.mode}: {len(rows)} failing endpoints in {len(groups)} classes\n")
        handle.write("mode\tclass\tworst_ns\ttns_ns\tendpoints\tworst_start\tworst_end\n")
        for name, group in sorted(groups.items(), key=lambda item: item[1]["worst"]):
            handle.write(f"{args.mode}\t{name}\t{group['worst']:.3f}\t{group['tns']:.3f}\t{group['count']}\t"
                         f"{group['start']}\t{group['end']}\n")
    with open(args.worst, "w") as handle:
        for name, group in sorted(groups.items(), key=lambda item: item[1]["worst"]):
            handle.write(f"{name}\t{group['index']}\n")
    for name, group in sorted(groups.items(), key=lambda item: item[1]["worst"]):
        print(f"timing_groups: {args.mode} class {name}: worst {group['worst']:.3f} ns, "
              f"total {group['tns']:.3f} ns, {group['count']} endpoints")
    if unclassed:
        for slack, start, end in unclassed[:10]:
            print(f"timing_groups: {args.mode} no class for {slack:.3f} ns from {start} to {end}")
        print(f"timing_groups: FAIL, {len(unclassed)} failing endpoints of mode {args.mode} have no class")
        return 1
    print(f"timing_groups: {args.mode}: {len(rows)} failing endpoints, every one in a class")
    return 0


def command_table(args):
    lines = ["| mode | class | worst slack (ns) | total negative slack (ns) | endpoints |",
             "|---|---|---|---|---|"]
    for path in args.tables:
        with open(path) as handle:
            for line in handle:
                if line.startswith("#") or line.startswith("mode\t"):
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 7:
                    raise SystemExit(f"timing_groups: FAIL, {path} has a line that does not parse: {line!r}")
                lines.append(f"| {fields[0]} | {fields[1]} | {fields[2]} | {fields[3]} | {fields[4]} |")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("classify")
    one.add_argument("--endpoints", required=True)
    one.add_argument("--mode", required=True)
    one.add_argument("--table", required=True)
    one.add_argument("--worst", required=True)
    many = commands.add_parser("table")
    many.add_argument("--tables", nargs="+", required=True)
    many.add_argument("--out", required=True)
    args = parser.parse_args()
    return command_classify(args) if args.command == "classify" else command_table(args)


if __name__ == "__main__":
    sys.exit(main())
