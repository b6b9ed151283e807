#!/usr/bin/env python3
"""Checks of a routed level, on the lists that the final stage writes."""
import argparse
import fnmatch
import pathlib
import re
import sys

# Warnings of the timer about names in the constraints that match nothing
UNMATCHED = re.compile(r"WARNING STA-\d+\].*(not found|matches nothing|does nothing|no match|no objects)", re.IGNORECASE)


def lines(path):
    if not path.exists():
        raise FileNotFoundError(path)
    return [line.strip() for line in path.read_text().splitlines() if line.strip()]


def pending_patterns(path, key):
    """Endpoint patterns of the pending rows with this key: the second word
    holds the patterns, comma-separated, and the rest is the reason."""
    if not path.exists():
        return []
    patterns = []
    for line in path.read_text().splitlines():
        words = line.split("#")[0].split()
        if len(words) >= 2 and words[0] == key:
            patterns += words[1].split(",")
    return patterns


def listed(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def unconstrained(path, patterns):
    """Endpoints from the timer's list that no pending row names. The list's
    header gives the count, which must equal the names that follow."""
    items = lines(path)
    if not items:
        return []
    header = re.fullmatch(r"Warning: There are (\d+) unconstrained endpoints\.", items[0])
    if header is None or int(header.group(1)) != len(items) - 1:
        return [f"unparsed list: {items[0]}"]
    return [item for item in items[1:] if not listed(item, patterns)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    root = pathlib.Path(args.build) / args.level
    reports = root / "reports"
    pending = pending_patterns(pathlib.Path(args.pending), f"flow_slack_{args.level}")
    pending_unconstrained = pending_patterns(pathlib.Path(args.pending), f"flow_unconstrained_{args.level}")
    results = []

    def check(name, faults):
        results.append((name, faults))

    check("unconstrained endpoints not pending", unconstrained(reports / "final_unconstrained.txt", pending_unconstrained))

    unmatched = []
    for log in ("cts", "grt", "drt", "final"):
        text = (root / "logs" / f"{log}.log").read_text(errors="replace")
        unmatched += [f"{log}: {line}" for line in text.splitlines() if UNMATCHED.search(line)]
    check("constraints that match nothing", unmatched)

    check("macros", [line for line in lines(reports / "final_macros.txt") if not line.endswith(" legal")])
    check("unconnected supply pins", lines(reports / "final_supplies.txt"))
    check("unrouted nets", lines(reports / "final_unrouted.txt"))

    violations = reports / "drt_violations.rpt"
    markers = [line for line in lines(violations) if line.startswith("violation type")] if violations.stat().st_size else []
    check("router DRC violations", markers)

    unlisted = []
    for line in lines(reports / "final_failing.txt"):
        endpoint = line.split()[-1]
        if not listed(endpoint, pending):
            unlisted.append(line)
    check("negative slack not pending", unlisted)

    failed = False
    for name, faults in results:
        verdict = "FAIL" if faults else "PASS"
        failed |= bool(faults)
        print(f"{verdict} {args.level}: {name}" + (f", {len(faults)}, such as {faults[0]}" if faults else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (FileNotFoundError, OSError) as error:
        print(f"FAIL flow checks: cannot read {error}")
        sys.exit(1)
