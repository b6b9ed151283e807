#!/usr/bin/env python3
"""Copy of a layout's netlist without its taps, fillers and decaps."""
import argparse
import pathlib
import re
import sys

# Only unconnected instances go, so no function can be lost. A routed top
# holds millions of fillers, which would slow every session that reads it.
PHYSICAL = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+\s+\S+\s*\(\s*\)\s*;\s*$")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("-o", "--output", type=pathlib.Path, required=True)
    args = parser.parse_args()

    if not args.netlist.is_file():
        sys.exit(f"logic_netlist: missing {args.netlist}")
    removed = 0
    with args.netlist.open() as source, args.output.open("w") as target:
        for line in source:
            if PHYSICAL.match(line):
                removed += 1
            else:
                target.write(line)
    print(f"logic_netlist: {args.netlist}: {removed} taps, fillers and decaps left out")


if __name__ == "__main__":
    main()
