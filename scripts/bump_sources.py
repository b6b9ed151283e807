#!/usr/bin/env python3
"""Bump positions of the top as sign-off power sources, on the M9 straps.

VDD bumps stand on a square grid of PITCH, VSS bumps on the same grid
shifted by half a pitch both ways. Each bump feeds the nearest M9 strap of
its own net, at the bump's height.
"""
import argparse
import pathlib
import re

PITCH = 40.0


def m9_straps(def_text, net):
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    section = def_text[def_text.index("\nSPECIALNETS"):def_text.index("\nEND SPECIALNETS")]
    body = next(entry for entry in section.split("\n    - ") if entry.split()[0] == net)
    straps = []
    for x1, y1, x2, y2 in re.findall(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", body):
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        if x1 == x2:
            straps.append((int(x1) / scale, int(y1) / scale, int(y2) / scale))
    return straps


def bumps(straps, die_width, die_height, offset):
    points = []
    y = offset + PITCH / 2
    while y < die_height:
        x = offset + PITCH / 2
        while x < die_width:
            x_strap, low, high = min(straps, key=lambda strap: abs(strap[0] - x))
            if low <= y <= high:
                points.append((x_strap, y))
            x += PITCH
        y += PITCH
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", type=pathlib.Path, required=True)
    parser.add_argument("--toml", type=pathlib.Path, required=True)
    args = parser.parse_args()

    text = args.def_file.read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    _, _, width, height = (int(value) / scale for value in
                           re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups())

    lines = ["[power]",
             "# Written by scripts/bump_sources.py (make bump-sources): VDD and VSS",
             f"# bumps staggered, each rail's {PITCH:.0f} um apart, on the M9 straps."]
    for net, offset in (("VDD", 0.0), ("VSS", PITCH / 2)):
        points = bumps(m9_straps(text, net), width, height, offset)
        if not points:
            raise SystemExit(f"bump_sources: no M9 strap of {net}")
        lines.append(f"sources.{net} = [")
        lines += [f'  ["M9", {x:.3f}, {y:.3f}],' for x, y in points]
        lines.append("]")

    config = args.toml.read_text()
    start = config.find("\n[power]")
    if start >= 0:
        end = config.find("\n[", start + 1)
        config = config[:start] + config[end if end >= 0 else len(config):]
    args.toml.write_text(config.rstrip("\n") + "\n\n" + "\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
