#!/usr/bin/env python3
"""Table of the Gray-coded pointer buses from the timing sessions' arrivals."""
import argparse
import csv
import hashlib
import pathlib
import re
import subprocess
import sys

LAUNCH_LIMIT_PS = 500.0
SPREAD_LIMIT_PS = 100.0
BITS = 5
DIRECTION = {"write": ("write pointer", "lane to core"), "read": ("read pointer", "core to lane")}


def read_arrivals(path):
    lines = path.read_text().splitlines()
    header = re.fullmatch(r"# corner (\w+) clocks (ideal|propagated)", lines[0]) if lines else None
    if not header:
        sys.exit(f"gray_buses: {path} has no corner and clock line")
    corner, clocks = header.groups()
    buses = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 11:
            sys.exit(f"gray_buses: cannot read the line '{line}' of {path}")
        instance, bus, bit, clock = fields[:4]
        try:
            clock_late, rise_late, fall_late = (float(value) for value in fields[4:7])
        except ValueError:
            sys.exit(f"gray_buses: cannot read the line '{line}' of {path}")
        if bus not in DIRECTION:
            sys.exit(f"gray_buses: unknown bus '{bus}' in {path}")
        latency = clock_late if clocks == "propagated" else 0.0
        entry = buses.setdefault((instance, bus), {"clock": clock, "bits": {}})
        entry["bits"][int(bit)] = (latency, rise_late, fall_late)
    if not buses:
        sys.exit(f"gray_buses: no bus in {path}")
    # Launch to first flop: the latest arrival at a synchronizer's first flop
    # less its Gray register's clock latency, which is zero with ideal clocks.
    # Spread: the latest less the earliest of the five bits' late arrivals,
    # rising and falling, launch clock latency included.
    figures = {}
    for key, entry in buses.items():
        if sorted(entry["bits"]) != list(range(BITS)):
            sys.exit(f"gray_buses: {key[0]} {key[1]} has bits {sorted(entry['bits'])} in {path}")
        arrivals = [value for _, rise, fall in entry["bits"].values() for value in (rise, fall)]
        launch = max(max(rise, fall) - latency for latency, rise, fall in entry["bits"].values())
        figures[key] = {"clock": entry["clock"], "launch": launch, "spread": max(arrivals) - min(arrivals)}
    return corner, clocks, figures


def bus_order(key):
    instance, bus = key
    number = re.search(r"(\d+)$", instance)
    return (int(number.group(1)) if number else -1, list(DIRECTION).index(bus))


def digest(path):
    hasher = hashlib.sha256()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()[:12]


def checkout_commit():
    try:
        result = subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=7", "--exclude=*"],
                                capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"gray_buses: cannot read the checkout's commit ({error})")
    return result.stdout.strip()


def write_document(args, corners, tables, keys):
    """The hand-off page: one row a bus, both corners, against the limits."""
    names = dict(pair.split(":", 1) for pair in args.corner_names)
    for corner, clocks in corners:
        if clocks != "propagated":
            sys.exit(f"gray_buses: the {corner} session ran with {clocks} clocks; "
                     "the page needs the routed layouts with their clock trees")
        if corner not in names:
            sys.exit(f"gray_buses: no kit name for the corner {corner}")
    layouts = []
    for entry in args.layout:
        level, _, files = entry.partition("=")
        paths = [pathlib.Path(name) for name in files.split(",")]
        for path in paths:
            if not path.is_file():
                sys.exit(f"gray_buses: missing {path}")
        layouts.append((level, [(path, digest(path)) for path in paths]))

    misses = 0
    rows = []
    for instance, bus in keys:
        name, direction = DIRECTION[bus]
        lane = re.search(r"(\d+)$", instance)
        row = [lane.group(1) if lane else "-", name, direction, tables[corners[0][0]][(instance, bus)]["clock"],
               str(BITS)]
        verdict = "met"
        for corner, _ in corners:
            figures = tables[corner][(instance, bus)]
            row += [f"{figures['spread']:.1f}", f"{figures['launch']:.1f}"]
            if figures["spread"] > SPREAD_LIMIT_PS or figures["launch"] > LAUNCH_LIMIT_PS:
                verdict = "missed"
        misses += verdict == "missed"
        rows.append(row + [verdict])

    worst = {corner: (max(figures[key]["spread"] for key in keys), max(figures[key]["launch"] for key in keys))
             for corner, figures in tables.items()}
    kit = [names[corner] for corner, _ in corners]
    run = f"the run *{args.run}*" if args.run else "the routed layouts in build/ at the time of writing"
    summary = (f"All {len(keys)} buses meet both limits at {' and '.join(kit)}." if misses == 0 else
               f"{misses} of the {len(keys)} buses miss a limit.")
    lines = [
        f".. Generated by ``make doc-gray`` (checks/gray_buses.py) from the routed",
        f"   layouts of both levels. Do not edit: run the target again instead.",
        "",
        "========================",
        "Gray-coded pointer buses",
        "========================",
        "",
        "Each lane's elastic buffer carries its write pointer from ``lane_rclk``",
        "into ``core_clk`` and its read pointer back, each as a five-bit Gray code",
        "into a two-flop synchronizer. The eight lane instances hold 16 such",
        "buses. Only one bit changes per update, so a synchronizer samples either",
        "the old code or the new one, as long as the bits arrive close together.",
        "The specification bounds each bus at both corners:",
        "",
        f"* the arrival spread of the five bits at the first synchronizer flops,",
        f"  launch clock latency included, at most {SPREAD_LIMIT_PS:.0f} ps, and",
        f"* the data delay from the Gray register's clock pin to the first flop's",
        f"  D pin, clock latency excluded, at most {LAUNCH_LIMIT_PS:.0f} ps.",
        "",
        "The figures below come from static timing of both routed levels together,",
        "with each lane's extracted parasitics read into every lane instance, the",
        "top's own parasitics and propagated clocks. Both ends of every bus lie",
        "inside the lane, so no SRAM view enters them.",
        "",
        f"The table was written from {run}. {summary}",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]
    headings = ["Lane", "Bus", "Direction", "Launch clock", "Bits"]
    for name in kit:
        headings += [f"Spread {name} (ps)", f"Launch to first flop {name} (ps)"]
    headings.append("Result")
    for values in [headings] + rows:
        lines.append(f"   * - {values[0]}")
        lines += [f"     - {value}" for value in values[1:]]
    lines += ["", "Worst bus at each corner:", "", ".. list-table::", "   :header-rows: 1", "",
              "   * - Corner", "     - Spread (ps)", "     - Launch to first flop (ps)"]
    for (corner, _), name in zip(corners, kit):
        lines += [f"   * - {name}", f"     - {worst[corner][0]:.1f}", f"     - {worst[corner][1]:.1f}"]
    lines += ["", "Sources", "=======", "",
              f"The sessions ran checks/gray_buses.tcl in a checkout at commit {checkout_commit()}.",
              "They read these layouts, given with the first 12 digits of their SHA-256:", "",
              ".. list-table::", "   :header-rows: 1", "", "   * - Level", "     - File", "     - SHA-256"]
    for level, files in layouts:
        for path, value in files:
            lines += [f"   * - ``{level}``", f"     - {path.name}", f"     - ``{value}``"]
    args.doc.parent.mkdir(parents=True, exist_ok=True)
    args.doc.write_text("\n".join(lines) + "\n")
    print(f"gray_buses: wrote {args.doc}, {len(keys)} buses, {misses} missing a limit")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--arrivals", type=pathlib.Path, nargs="+", required=True,
                        help="one file a corner from checks/gray_buses.tcl")
    parser.add_argument("--level", required=True)
    parser.add_argument("--buses", type=int, required=True, help="buses expected")
    parser.add_argument("--csv", type=pathlib.Path, required=True)
    parser.add_argument("--rst", type=pathlib.Path, required=True)
    parser.add_argument("--doc", type=pathlib.Path, help="also write the hand-off page")
    parser.add_argument("--corner-names", nargs="+", default=[], help="CORNER:KIT for the page, such as slow:SS")
    parser.add_argument("--layout", nargs="+", default=[], help="LEVEL=FILE,FILE read by the sessions, for the page")
    parser.add_argument("--run", default="", help="the run that made the layouts, for the page")
    args = parser.parse_args()

    corners = []
    tables = {}
    for path in args.arrivals:
        if not path.is_file():
            sys.exit(f"gray_buses: missing {path}")
        corner, clocks, figures = read_arrivals(path)
        corners.append((corner, clocks))
        tables[corner] = figures
    keys = sorted(set().union(*(figures.keys() for figures in tables.values())), key=bus_order)
    if len(keys) != args.buses or any(set(figures) != set(keys) for figures in tables.values()):
        sys.exit(f"gray_buses: {len(keys)} buses in the sessions, expected {args.buses} at every corner")

    rows = []
    failures = []
    for instance, bus in keys:
        name, direction = DIRECTION[bus]
        lane = re.search(r"(\d+)$", instance)
        label = f"lane {lane.group(1)} {name}" if lane else name
        clock = tables[corners[0][0]][(instance, bus)]["clock"]
        row = {"bus": label, "instance": args.level if instance == "-" else instance, "direction": direction,
               "launch clock": clock}
        for corner, _ in corners:
            figures = tables[corner][(instance, bus)]
            row[f"spread {corner} ps"] = f"{figures['spread']:.1f}"
            row[f"launch to flop {corner} ps"] = f"{figures['launch']:.1f}"
            if figures["spread"] > SPREAD_LIMIT_PS:
                failures.append(f"{label}: spread {figures['spread']:.1f} ps at {corner}, limit {SPREAD_LIMIT_PS:.0f}")
            if figures["launch"] > LAUNCH_LIMIT_PS:
                failures.append(f"{label}: launch to flop {figures['launch']:.1f} ps at {corner}, limit {LAUNCH_LIMIT_PS:.0f}")
        rows.append(row)

    columns = list(rows[0])
    args.csv.parent.mkdir(parents=True, exist_ok=True)
    with args.csv.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=columns)
        writer.writeheader()
        writer.writerows(rows)

    clocks = ", ".join(f"{corner} with {kind} clocks" for corner, kind in corners)
    lines = [f".. Generated by checks/gray_buses.py from the timing sessions of {args.level}", "",
             f".. list-table:: Gray-coded pointer buses of {args.level} ({clocks})",
             "   :header-rows: 1", ""]
    headings = ["Bus", "Instance", "Direction", "Launch clock"]
    for corner, _ in corners:
        headings += [f"Spread, {corner} (ps)", f"Launch to flop, {corner} (ps)"]
    for values in [headings] + [list(row.values()) for row in rows]:
        lines.append(f"   * - {values[0]}")
        lines += [f"     - {value}" for value in values[1:]]
    args.rst.write_text("\n".join(lines) + "\n")
    if args.doc:
        write_document(args, corners, tables, keys)

    widths = [max(len(str(value)) for value in [column] + [row[column] for row in rows]) for column in columns]
    for values in [columns] + [list(row.values()) for row in rows]:
        print("  ".join(str(value).ljust(width) for value, width in zip(values, widths)))
    for failure in failures:
        print(f"FAIL {args.level} {failure}")
    if failures:
        print(f"gray_buses: {args.level} misses {len(failures)} limits (spread {SPREAD_LIMIT_PS:.0f} ps, "
              f"launch to flop {LAUNCH_LIMIT_PS:.0f} ps)")
        sys.exit(1)
    print(f"gray_buses: {args.level}: {len(rows)} buses within {SPREAD_LIMIT_PS:.0f} ps of spread "
          f"and {LAUNCH_LIMIT_PS:.0f} ps from launch to flop ({clocks})")


if __name__ == "__main__":
    main()
