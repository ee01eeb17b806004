#!/usr/bin/env python3
# ECO design description

import argparse
import json

# Bench runs that only the patched testbench has
EXTRA_RUNS = ["+test=clamp"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="release 1.0 design description")
    parser.add_argument("source", help="folder holding the patched rtl/ and tb/")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # Point the sources at the patched copies
    def moved(path):
        if path.startswith("rtl/") or path.startswith("tb/"):
            return f"{args.source}/{path}"
        return path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["plusargs"] = design["bench"]["plusargs"] + EXTRA_RUNS
    print(json.dumps(design, indent=2))


if __name__ == "__main__":
    main()
