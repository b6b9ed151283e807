#!/usr/bin/env python3
"""Judge the flat timing sessions over both levels against the specification."""
import argparse
import pathlib
import re
import sys

INSERTION_LIMIT_PS = {"core_clk": 650.0, "lane_rclk": 380.0}
SKEW_LIMIT_PS = {"core_clk": 120.0, "lane_rclk": 60.0}


def read_session(path):
    lines = path.read_text().splitlines()
    header = re.fullmatch(r"FLAT session (\w+) (\w+) (ideal|propagated)", lines[0]) if lines else None
    if not header:
        sys.exit(f"flat_timing: {path} has no session line")
    session = {"mode": header.group(1), "corner": header.group(2), "clocks": header.group(3),
               "slack": {}, "latency": {}}
    for line in lines[1:]:
        slack = re.fullmatch(r"FLAT slack (setup|hold) (\S+) (\S+)", line)
        latency = re.fullmatch(r"FLAT latency (\S+) (\S+) (\S+) (\S+)", line)
        try:
            if slack:
                session["slack"][slack.group(1)] = (float(slack.group(2)), float(slack.group(3)))
            elif latency:
                session["latency"][latency.group(1)] = tuple(float(value) for value in latency.groups()[1:])
            else:
                raise ValueError
        except ValueError:
            sys.exit(f"flat_timing: cannot read the line '{line}' of {path}")
    if set(session["slack"]) != {"setup", "hold"}:
        sys.exit(f"flat_timing: {path} lacks setup or hold slack")
    return session


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sessions", type=pathlib.Path, nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--lanes", type=int, required=True)
    args = parser.parse_args()

    sessions = []
    for path in args.sessions:
        if not path.is_file():
            sys.exit(f"flat_timing: missing {path}")
        sessions.append(read_session(path))
    have = {(session["mode"], session["corner"]) for session in sessions}
    want = {(mode, corner) for mode in args.modes for corner in args.corners}
    if have != want:
        sys.exit(f"flat_timing: sessions for {sorted(have)}, expected {sorted(want)}")

    failures = []
    print(f"{'mode':6} {'corner':6} {'clocks':10} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10}")
    for session in sorted(sessions, key=lambda entry: (entry["mode"], entry["corner"])):
        setup, hold = session["slack"]["setup"], session["slack"]["hold"]
        print(f"{session['mode']:6} {session['corner']:6} {session['clocks']:10} "
              f"{setup[0]:10.1f} {setup[1]:10.1f} {hold[0]:10.1f} {hold[1]:10.1f}")
        for check, (worst, _) in session["slack"].items():
            if worst < 0:
                failures.append(f"{check} slack {worst:.1f} ps in {session['mode']} at {session['corner']}")

    print(f"{'clock':12} {'corner':6} {'insertion':>9} {'limit':>6} {'skew':>6} {'limit':>6}")
    for session in sessions:
        if session["mode"] != "func":
            continue
        # Before the clock tree there is no insertion to measure
        if session["clocks"] != "propagated":
            failures.append(f"clock insertion and skew not measured at {session['corner']}: "
                            "ideal clocks, no clock tree yet")
            continue
        clocks = session["latency"]
        lanes = [name for name in clocks if name.startswith("lane_rclk")]
        if "core_clk" not in clocks or len(lanes) != args.lanes:
            failures.append(f"latency of core_clk and {args.lanes} lane clocks expected at {session['corner']}, "
                            f"found {sorted(clocks)}")
        for name, (low, high, at_port) in sorted(clocks.items()):
            kind = "lane_rclk" if name.startswith("lane_rclk") else name
            insertion = high - at_port
            skew = high - low
            print(f"{name:12} {session['corner']:6} {insertion:9.1f} {INSERTION_LIMIT_PS[kind]:6.0f} "
                  f"{skew:6.1f} {SKEW_LIMIT_PS[kind]:6.0f}")
            if insertion > INSERTION_LIMIT_PS[kind]:
                failures.append(f"{name} insertion {insertion:.1f} ps at {session['corner']}, "
                                f"limit {INSERTION_LIMIT_PS[kind]:.0f}")
            if skew > SKEW_LIMIT_PS[kind]:
                failures.append(f"{name} skew {skew:.1f} ps at {session['corner']}, limit {SKEW_LIMIT_PS[kind]:.0f}")

    for failure in failures:
        print(f"FAIL flat timing: {failure}")
    if failures:
        print(f"flat_timing: {len(failures)} misses")
        sys.exit(1)
    print("flat_timing: both levels meet setup, hold, insertion and skew")


if __name__ == "__main__":
    main()
