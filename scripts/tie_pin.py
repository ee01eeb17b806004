#!/usr/bin/env python3
"""Netlist copy with one instance pin tied to a constant"""

import argparse
import re


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one pin of one instance tied to 0 or 1")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--instance", required=True, help="instance name as the netlist spells it, without escapes")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--value", choices=["0", "1"], default="0")
    args = parser.parse_args()

    text = open(args.source).read()

    # Find the instance, escaped or plain
    head = re.compile(rf"(?:\\{re.escape(args.instance)} |\b{re.escape(args.instance)}\s)\s*\(")
    start = head.search(text)
    if start is None:
        raise SystemExit(f"tie_pin: no instance {args.instance} in {args.source}")
    end = text.index(";", start.end())

    # Replace the pin's connection
    body = text[start.end():end]
    pin = re.compile(rf"\.{re.escape(args.pin)}\(([^()]*)\)")
    match = pin.search(body)
    if match is None:
        raise SystemExit(f"tie_pin: {args.instance} has no pin {args.pin}")
    body = body[:match.start()] + f".{args.pin}(1'b{args.value})" + body[match.end():]
    text = text[:start.end()] + body + text[end:]

    with open(args.target, "w") as out:
        out.write(text)
    print(f"tie_pin: {args.instance}/{args.pin} was on {match.group(1).strip()}, tied to {args.value} in {args.target}")


if __name__ == "__main__":
    main()
