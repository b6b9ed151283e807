#!/usr/bin/env python3
"""Share of SLVT cells in a level's layout."""
import argparse
import collections
import pathlib
import re
import sys

LIMIT_PCT = 25.0
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", type=pathlib.Path, required=True)
    parser.add_argument("--level", required=True)
    args = parser.parse_args()

    if not args.def_file.is_file():
        sys.exit(f"slvt_share: missing {args.def_file}")
    text = args.def_file.read_text()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"slvt_share: no COMPONENTS in {args.def_file}")
    masters = re.findall(r"^\s*- (\S+) (\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        sys.exit(f"slvt_share: read {len(masters)} of {section.group(1)} components in {args.def_file}")

    # Every standard cell with a function counts. Macros and hardened blocks
    # count at their own level.
    counts = collections.Counter()
    for _, master in masters:
        flavour = FLAVOUR.search(master)
        if not flavour:
            counts["macro"] += 1
        elif master.startswith(PHYSICAL):
            counts["physical"] += 1
        else:
            counts[flavour.group(1)] += 1
    cells = counts["L"] + counts["R"] + counts["SL"]
    if cells == 0:
        sys.exit(f"slvt_share: no standard cells in {args.def_file}")
    share = 100.0 * counts["SL"] / cells

    print(f"slvt_share: {args.level} from {args.def_file}")
    print(f"  cells {cells}: LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']}"
          f" (left out: {counts['physical']} taps and fillers, {counts['macro']} macros)")
    print(f"FIGURE slvt_pct {share:.2f}")
    if share > LIMIT_PCT:
        print(f"FAIL {args.level}: SLVT {share:.2f}% of cells, limit {LIMIT_PCT:.0f}%")
        sys.exit(1)
    print(f"slvt_share: {args.level} SLVT {share:.2f}% of cells, limit {LIMIT_PCT:.0f}%")


if __name__ == "__main__":
    main()
