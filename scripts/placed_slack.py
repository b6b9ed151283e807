#!/usr/bin/env python3
"""Worst placed setup slack of each path group against a limit."""
import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", type=pathlib.Path, help="the timer's slack_only report")
    parser.add_argument("--level", required=True)
    parser.add_argument("--limit", type=float, required=True, help="ps")
    parser.add_argument("--except", dest="excepted", action="append", default=[],
                        help="a group reported but not judged")
    args = parser.parse_args()

    if not args.report.is_file():
        sys.exit(f"placed_slack: missing {args.report}")
    groups = {}
    header = False
    for line in args.report.read_text().splitlines():
        if not line.strip() or line.startswith("---"):
            continue
        if re.fullmatch(r"\s*Group\s+Slack\s*", line):
            header = True
            continue
        found = re.fullmatch(r"\s*(\S.*?)\s+(-?\d+(?:\.\d+)?)\s*", line)
        if not header or not found:
            sys.exit(f"placed_slack: cannot read '{line}' in {args.report}")
        groups[found.group(1)] = float(found.group(2))
    if not groups:
        sys.exit(f"placed_slack: no path group in {args.report}")

    failed = False
    for group, slack in groups.items():
        judged = group not in args.excepted
        verdict = "not judged" if not judged else ("ok" if slack >= args.limit else f"under {args.limit}")
        failed |= judged and slack < args.limit
        print(f"{args.level}: {group}: worst setup slack {slack} ps, {verdict}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
