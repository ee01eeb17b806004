#!/usr/bin/env python3
"""Netlist copy without some output ports"""

import argparse
import re


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist without the named output ports")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()

    text = open(args.source).read()
    for port in args.ports:
        name = re.escape(port)
        # Keep the name as a wire, since cells of the layout may still drive it
        text, declared = re.subn(rf"\n(\s*)output (\[\d+:\d+\] )?{name};", rf"\n\1wire \2{port};", text)
        text, driven = re.subn(rf"\n\s*assign {name}(\[\d+\])? = [^;]*;", "", text)
        text, listed = re.subn(rf",\s*{name}\b(?=[,)])", "", text, count=1)
        if not listed:
            text, listed = re.subn(rf"\b{name},\s*", "", text, count=1)
        if declared != 1 or listed != 1:
            raise SystemExit(f"drop_ports: {port} is not a single output port of {args.source}")
        print(f"drop_ports: {port} dropped with {driven} assignments")

    with open(args.target, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
