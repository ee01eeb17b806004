#!/usr/bin/env python3
"""Short excerpts of the worst path of each timing group.

Reads the logs that scripts/timing_groups.tcl writes (one a mode), and prints
for each class its worst path's start and end, the clock network delays at
launch and capture, the number of cells and the three slowest stages, the
data arrival and required times and the slack. A class whose path has no
slack line fails the run, so that an unread report is never taken as clean.

    python3 scripts/path_excerpts.py LOG... > EXCERPTS.txt
"""
import re
import sys


def parse(text):
    blocks = re.split(r"^timing_groups: worst path of (?:class )?", text, flags=re.M)[1:]
    for block in blocks:
        lines = block.splitlines()
        name = lines[0].strip()
        body = "\n".join(lines[1:])
        body = body.split("\ntiming_groups:")[0]
        start = re.search(r"Startpoint: (\S+)", body)
        end = re.search(r"Endpoint: (\S+)", body)
        clocks = re.findall(r"^\s*(-?[\d.]+)\s+[\d.]+\s+clock network delay", body, flags=re.M)
        arrival = re.search(r"^\s*([\d.]+)\s+data arrival time", body, flags=re.M)
        required = re.search(r"^\s*([\d.]+)\s+data required time", body, flags=re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((\w+)\)", body, flags=re.M)
        stages = []
        for match in re.finditer(r"^\s*([\d.]+)\s+[\d.]+ [v^] (\S+) \((\S+)\)", body, flags=re.M):
            delay, pin, cell = float(match.group(1)), match.group(2), match.group(3)
            stages.append((delay, pin, cell))
        yield name, start, end, clocks, arrival, required, slack, stages


def main():
    status = 0
    for path in sys.argv[1:]:
        mode = re.sub(r".*/|\.log$", "", path)
        text = open(path).read()
        found = 0
        for name, start, end, clocks, arrival, required, slack, stages in parse(text):
            found += 1
            if not (start and end and slack and arrival and required):
                print(f"{mode} | {name}: FAIL, the path report could not be read")
                status = 1
                continue
            cells = [s for s in stages[1:] if not s[1].endswith("/CLK")]
            slowest = sorted(cells, reverse=True)[:3]
            launch = clocks[0] if clocks else "?"
            capture = clocks[1] if len(clocks) > 1 else "?"
            print(f"{mode} | {name}")
            print(f"  from {start.group(1)}")
            print(f"  to   {end.group(1)}")
            print(f"  clock network delay {launch} ns at launch, {capture} ns at capture; {len(cells)} cells")
            print("  slowest stages: " + ", ".join(f"{d:.2f} ns {c}" for d, _, c in slowest))
            print(f"  arrival {arrival.group(1)} ns, required {required.group(1)} ns, slack {slack.group(1)} ns")
        if found == 0:
            print(f"{mode}: FAIL, no worst path in {path}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
