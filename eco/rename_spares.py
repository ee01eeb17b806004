#!/usr/bin/env python3
# Patch names for the spare flops of a layout netlist

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="layout netlist")
    parser.add_argument("out")
    parser.add_argument("--spares", required=True, help="the choice that eco/choose_spares.py wrote")
    args = parser.parse_args()

    # Give each used spare flop the register name of the patched netlist
    # The equivalence checker pairs registers by name first, and the layout
    # keeps the spare's own instance name.
    choice = json.load(open(args.spares))
    names = {cell["spare"]: cell["cell"] for cell in choice["cells"] if cell["kind"].startswith("sg13g2_sdfrbpq")}
    text = open(args.netlist).read()
    renamed = 0
    for spare, register in names.items():
        text, count = re.subn(rf"(\n\s*sg13g2_sdfrbpq_1 ){re.escape(spare)} \(", lambda m: f"{m.group(1)}\\{register} (", text)
        if count != 1:
            sys.exit(f"rename_spares: {spare} found {count} times in {args.netlist}")
        renamed += 1
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"rename_spares: {renamed} spare flops renamed after their registers")


if __name__ == "__main__":
    main()
