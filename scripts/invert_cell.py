#!/usr/bin/env python3
"""Netlist copy with one inverter made a buffer"""

import argparse
import re


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one inverter swapped for a buffer")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--instance", help="inverter to swap; the first one by default")
    args = parser.parse_args()

    text = open(args.source).read()
    name = re.escape(args.instance) if args.instance else r"\S+"
    pattern = re.compile(rf"\bsg13g2_inv_1 ({name}) \(([^;]*?)\.Y\(")
    match = pattern.search(text)
    if match is None:
        raise SystemExit(f"invert_cell: no such inverter in {args.source}")
    text = text[:match.start()] + f"sg13g2_buf_1 {match.group(1)} ({match.group(2)}.X(" + text[match.end():]
    with open(args.target, "w") as out:
        out.write(text)
    print(f"invert_cell: {match.group(1)} is a buffer in {args.target}")


if __name__ == "__main__":
    main()
