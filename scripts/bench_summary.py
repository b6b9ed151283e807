#!/usr/bin/env python3
"""One line per bench run from its log and exit status; fails unless every run passed."""
import argparse
import pathlib
import re
import sys

TEST = re.compile(r"^test (\w+): ")


def faults_of(log):
    """Reasons the run does not count as a pass, none if it does."""
    status = log.with_suffix(".status")
    if not log.is_file():
        return [f"missing log {log}"]
    if not status.is_file():
        return [f"missing status {status}"]
    faults = []
    code = status.read_text().strip()
    if code != "0":
        faults.append(f"the simulator ended with status {code or 'unknown'}")
    lines = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.strip()]
    tests = [match.group(1) for match in map(TEST.match, lines) if match]
    if tests != [log.stem]:
        faults.append(f"test lines {tests}, expected one for {log.stem}")
    errors = sum(line.startswith("ERROR") for line in lines)
    if errors:
        faults.append(f"{errors} bench errors")
    last = lines[-1] if lines else ""
    if last != "BENCH PASS" or "BENCH FAIL" in lines:
        faults.append(f"last line '{last}', not BENCH PASS")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="VIEW:LOG, one a run; the status file lies beside")
    args = parser.parse_args()

    failed = 0
    for entry in args.runs:
        view, _, log = entry.partition(":")
        log = pathlib.Path(log)
        faults = faults_of(log)
        seconds = log.with_suffix(".seconds")
        took = f" in {seconds.read_text().strip()} s" if seconds.is_file() and log.is_file() else ""
        if faults:
            failed += 1
            print(f"FAIL {log.stem} on the {view}{took}: {'; '.join(faults)}")
        else:
            print(f"pass {log.stem} on the {view}{took}")
    if failed:
        print(f"FAIL bench runs: {failed} of {len(args.runs)} failed")
        sys.exit(1)
    print(f"bench runs: all {len(args.runs)} passed")


if __name__ == "__main__":
    main()
