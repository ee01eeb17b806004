#!/usr/bin/env python3
"""Routed layout gates"""

import argparse
import fnmatch
import os
import re
import sys

FIGURE = re.compile(r"^route_figures: figure (\S+) (\S+) (\S+) ?(.*)$")


def read_pending(path):
    rows = []
    if not path or not os.path.exists(path):
        return rows
    for line in open(path):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        key, _, reason = text.partition(" ")
        rows.append((key, reason.strip()))
    return rows


def pending_reason(rows, design, check, item):
    for key, reason in rows:
        parts = key.split(":")
        if len(parts) not in (2, 3) or not fnmatch.fnmatchcase(design, parts[0]) or parts[1] != check:
            continue
        if len(parts) == 2 or fnmatch.fnmatchcase(item, parts[2]):
            return reason or key
    return None


def read_figures(path):
    """Figures of one session, with the constraint warnings that it printed while reading its SDC."""
    figures = []
    warnings = []
    reading = False
    for line in open(path, errors="replace"):
        line = line.rstrip("\n")
        match = FIGURE.match(line)
        if match:
            figures.append(match.groups())
        elif line.startswith("route_figures: reading "):
            reading = True
        elif line.startswith("route_figures: read "):
            reading = False
        elif reading and ("[WARNING" in line or "[ERROR" in line):
            warnings.append(line.strip())
    return figures, warnings


def count_drc(path):
    text = open(path).read()
    return len(re.findall(r"violation type", text, re.IGNORECASE))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--logs", nargs="+", required=True, help="logs of the figure sessions, one per mode and corner")
    parser.add_argument("--drc", required=True, help="the router's DRC report")
    parser.add_argument("--pending", help="open items that may fail")
    args = parser.parse_args()

    rows = read_pending(args.pending)
    print(f"check_route: {len(rows)} pending rows in {args.pending}", flush=True)

    # Gather the figures
    results = []
    problems = []
    sessions = set()
    for path in args.logs:
        if not os.path.exists(path):
            problems.append(f"{path} is missing")
            continue
        figures, warnings = read_figures(path)
        items = {(check, item) for check, item, _, _ in figures}
        session = next((item.split("/", 1)[1] for check, item, _, _ in figures
                        if check == "constrained" and item.startswith("unconstrained/")), None)
        if session is None or not any(check == "slack" for check, _ in items):
            problems.append(f"{path} holds no timing figures")
            continue
        sessions.add(session)
        results.extend(figures)
        detail = "names that match nothing" + (f", such as: {warnings[0]}" if warnings else "")
        results.append(("sdc", f"unmatched/{session}", str(len(warnings)), detail))

    # Count the router's DRC violations
    if os.path.exists(args.drc):
        results.append(("routing", "drc", str(count_drc(args.drc)), f"violations in {args.drc}"))
    else:
        problems.append(f"{args.drc} is missing")
    for check, item in (("macros", "illegal"), ("grid", "unconnected_supply_pins"), ("routing", "unrouted_nets")):
        if not any(c == check and i == item for c, i, _, _ in results):
            problems.append(f"no figure for {check} {item}")

    # Judge each figure
    failures = 0
    for check, item, value, detail in results:
        number = float(value)
        passed = number >= 0 if check == "slack" else number == 0
        verdict = "ok"
        if not passed:
            reason = pending_reason(rows, args.design, check, item)
            if reason:
                verdict = f"pending ({reason})"
            else:
                verdict = "FAIL"
                failures += 1
        print(f"check_route: {check:<11} {item:<36} {value:>8} {detail} {verdict}", flush=True)

    for problem in problems:
        print(f"check_route: FAIL, {problem}", flush=True)
    print(f"check_route: {len(results)} figures, timing in {', '.join(sorted(sessions))}",
          flush=True)
    if failures or problems:
        print(f"check_route: FAIL, {failures + len(problems)} checks missed", flush=True)
        return 1
    print("check_route: PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
