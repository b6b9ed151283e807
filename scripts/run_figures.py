#!/usr/bin/env python3
"""Print a level's figures from its build reports as a row for runs/runs.csv."""
import argparse
import pathlib
import re


def figure(path, pattern, default=""):
    if not path.is_file():
        return default
    found = re.search(pattern, path.read_text(), re.M)
    return found.group(1) if found else default


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("run")
    parser.add_argument("--build", type=pathlib.Path, default=pathlib.Path("build"))
    parser.add_argument("--note", default="")
    args = parser.parse_args()
    reports = args.build / args.level / "reports"

    # Synthesized cells by threshold voltage, from the cell usage table
    counts = {"L": 0, "R": 0, "SL": 0}
    cells_file = reports / "synth_cells.txt"
    if cells_file.is_file():
        for count, cell in re.findall(r"^\s+(\d+)\s+[\d.]+\s+(\S+)$", cells_file.read_text(), re.M):
            vt = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
            if vt:
                counts[vt.group(1)] += int(count)
    total = sum(counts.values())
    slvt = f"{100 * counts['SL'] / total:.1f}" if total else ""

    stage = "place" if (reports / "place_wns.txt").is_file() else "synth"
    row = [
        args.run, args.level, stage,
        figure(reports / "synth_results.txt", r"^cells (\d+)"),
        figure(reports / "synth_results.txt", r"^registers (\d+)"),
        figure(reports / "synth_results.txt", r"^area ([\d.]+)"),
        slvt,
        figure(reports / "place_area.txt", r"Design area (\d+) um"),
        figure(reports / "place_area.txt", r"(\d+)% utilization"),
        figure(reports / "place_wns.txt", r"worst slack max (-?[\d.]+)"),
        figure(reports / "place_tns.txt", r"tns max (-?[\d.]+)"),
        "", "", "", args.note,
    ]
    print(",".join(row))


if __name__ == "__main__":
    main()
