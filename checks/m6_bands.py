#!/usr/bin/env python3
"""The reserved M6 bands, clear in the lane's abstract, the routed top and a trial route."""
import argparse
import pathlib
import re
import sys

# Centre and height of each band, as fractions of the lane's height
BANDS = [(1 / 6, 1 / 9), (1 / 2, 1 / 9), (5 / 6, 1 / 9)]
LAYER = "M6"
EPSILON = 1e-4


def band_spans(base, height):
    return [(base + (centre - size / 2) * height, base + (centre + size / 2) * height) for centre, size in BANDS]


def inside(spans, low, high):
    return [(a, b) for a, b in spans if high > a + EPSILON and low < b - EPSILON]


def read_macro(path, name):
    """Size and the rectangles of each layer, by pin and in OBS, of one LEF macro."""
    text = path.read_text()
    found = re.search(rf"^MACRO {re.escape(name)}\s*$(.*?)^END {re.escape(name)}\s*$", text, re.M | re.S)
    if not found:
        sys.exit(f"m6_bands: no macro {name} in {path}")
    body = found.group(1)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        sys.exit(f"m6_bands: no SIZE for {name} in {path}")
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", body, re.M)
    if origin and (float(origin.group(1)), float(origin.group(2))) != (0.0, 0.0):
        sys.exit(f"m6_bands: {name} in {path} has its origin off its corner")
    shapes = []
    owner = None
    layer = None
    for line in body.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            owner = f"pin {words[1]}"
        elif words[0] == "OBS":
            owner = "OBS"
        elif words[0] == "END" and owner and owner != "OBS" and len(words) > 1 and owner == f"pin {words[1]}":
            owner = None
        elif words[0] == "LAYER" and owner:
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON", "PATH") and owner:
            numbers = re.fullmatch(r"RECT (?:MASK \d+ )?(\S+) (\S+) (\S+) (\S+) ;", line.strip())
            if words[0] != "RECT" or not numbers:
                if layer == LAYER:
                    sys.exit(f"m6_bands: cannot read '{line.strip()}' of {owner} in {path}")
                continue
            x1, y1, x2, y2 = (float(value) for value in numbers.groups())
            shapes.append((owner, layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    if not any(owner == "OBS" for owner, *_ in shapes):
        sys.exit(f"m6_bands: {name} in {path} has no obstructions")
    return float(size.group(1)), float(size.group(2)), shapes


def check_lef(args):
    if not args.lef.is_file():
        sys.exit(f"m6_bands: missing {args.lef}")
    width, height, shapes = read_macro(args.lef, args.macro)
    spans = band_spans(0.0, height)
    m6 = [shape for shape in shapes if shape[1] == LAYER]
    print(f"m6_bands: {args.macro} {width:.3f} x {height:.3f} um, {len(m6)} {LAYER} shapes")
    for low, high in spans:
        print(f"  band {low:.3f} to {high:.3f} um")
    failures = []
    for owner, _, x1, y1, x2, y2 in m6:
        for low, high in inside(spans, y1, y2):
            failures.append(f"{owner} {LAYER} {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} overlaps the band {low:.3f} to {high:.3f}")
    finish(failures, f"{args.macro} abstract", f"{len(m6)} {LAYER} shapes")


def read_via_layers(paths, def_text):
    """Metal layers of each via, from the technology LEF and the DEF's VIAS."""
    layers = {}
    for path in paths:
        for name, body in re.findall(r"^VIA (\S+).*?$(.*?)^END \1", path.read_text(), re.M | re.S):
            layers[name] = set(re.findall(r"LAYER (M\d+) ;", body))
    vias = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", def_text, re.M | re.S)
    if vias:
        for entry in vias.group(1).split(";"):
            found = re.match(r"\s*- (\S+)(.*)", entry, re.S)
            if found:
                metals = set(re.findall(r"\+ LAYERS (M\d+) \S+ (M\d+)", found.group(2))[0]) \
                    if "+ LAYERS" in found.group(2) else set(re.findall(r"\+ RECT (M\d+)", found.group(2)))
                layers[found.group(1)] = metals
    return layers


def check_routed(args):
    for path in [args.def_file, args.lef] + args.tech_lef:
        if not path.is_file():
            sys.exit(f"m6_bands: missing {path}")
    text = args.def_file.read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    _, lane_height, _ = read_macro(args.lef, args.macro)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not components:
        sys.exit(f"m6_bands: no COMPONENTS in {args.def_file}")
    bases = sorted({float(y) / scale for y in re.findall(
        rf"^\s*- \S+ {re.escape(args.macro)} .*?\+ (?:PLACED|FIXED) \( \S+ (\S+) \)", components.group(1), re.M)})
    if not bases:
        sys.exit(f"m6_bands: no placed {args.macro} in {args.def_file}")
    spans = sorted({span for base in bases for span in band_spans(base, lane_height)})

    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not nets:
        sys.exit(f"m6_bands: no NETS in {args.def_file}")
    via_layers = read_via_layers(args.tech_lef, text)
    half = args.wire_width / 2
    routed_nets = 0
    shapes = 0
    failures = []
    for entry in nets.group(1).split(";"):
        name = re.match(r"\s*- (\S+)", entry)
        if not name or "ROUTED" not in entry:
            continue
        routed_nets += 1
        for segment in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            layer = segment.split()[0]
            ys = []
            for point in re.findall(r"\( ([^()]*) \)", segment):
                values = point.split()
                if len(values) in (2, 3):
                    ys.append(ys[-1] if values[1] == "*" else float(values[1]) / scale)
                elif len(values) == 4 and ys:
                    # A patch, relative to the point before it
                    ys += [ys[-1] + float(values[1]) / scale, ys[-1] + float(values[3]) / scale]
                else:
                    sys.exit(f"m6_bands: cannot read '( {point} )' in net {name.group(1)}")
            via = re.search(r"\)\s+(\S+)\s*$", segment.strip())
            via_name = via.group(1) if via and via.group(1) in via_layers else None
            if via and not via_name and not via.group(1).startswith("("):
                sys.exit(f"m6_bands: unknown via {via.group(1)} in net {name.group(1)}")
            if not ys:
                sys.exit(f"m6_bands: cannot read a wire of net {name.group(1)}")
            touched = []
            if layer == LAYER:
                touched.append((f"wire", min(ys) - half, max(ys) + half))
            if via_name and LAYER in via_layers[via_name]:
                touched.append((f"via {via_name}", ys[-1] - half, ys[-1] + half))
            for kind, low, high in touched:
                shapes += 1
                for band_low, band_high in inside(spans, low, high):
                    failures.append(f"net {name.group(1)}: {LAYER} {kind} at y {low:.3f} to {high:.3f} "
                                    f"in the band {band_low:.3f} to {band_high:.3f}")
    if routed_nets == 0:
        sys.exit(f"m6_bands: {args.def_file} holds no routed net")
    for low, high in spans:
        print(f"  band {low:.3f} to {high:.3f} um across the die")
    finish(failures, "routed top", f"{routed_nets} routed nets, {shapes} {LAYER} wires and vias")


def check_trial(args):
    for path in (args.def_file, args.lef, args.drc):
        if not path.is_file():
            sys.exit(f"m6_bands: missing {path}")
    text = args.def_file.read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, _, x1, _ = (float(value) / scale for value in re.search(
        r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups())
    _, lane_height, _ = read_macro(args.lef, args.macro)
    bases = sorted({float(y) / scale for y in re.findall(
        rf"^\s*- \S+ {re.escape(args.macro)} .*?\+ (?:PLACED|FIXED) \( \S+ (\S+) \)", text, re.M)})
    spans = sorted({span for base in bases for span in band_spans(base, lane_height)})
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not spans or not nets:
        sys.exit(f"m6_bands: no placed {args.macro} or no NETS in {args.def_file}")

    failures = []
    routed = {}
    for entry in nets.group(1).split(";"):
        name = re.match(r"\s*- (m6_trial_(\d+)_(\d+))\b", entry)
        if not name:
            continue
        band = int(name.group(2))
        routed.setdefault(band, 0)
        segments = re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]
        if not segments:
            failures.append(f"{name.group(1)} is not routed")
            continue
        low, high = spans[band]
        xs = []
        faults = []
        for segment in segments:
            words = segment.split()
            if words[0] != LAYER:
                faults.append(f"a wire on {words[0]}")
            if re.search(r"\)\s+[A-Za-z]\S*\s*$", segment.strip()):
                faults.append("a via")
            for point in re.findall(r"\( ([^()]*) \)", segment):
                values = point.split()
                if values[0] != "*":
                    xs.append(float(values[0]) / scale)
                if len(values) in (2, 3) and values[1] != "*":
                    y = float(values[1]) / scale
                    if not low + args.wire_width / 2 - EPSILON <= y <= high - args.wire_width / 2 + EPSILON:
                        faults.append(f"a wire at y {y:.3f} outside the band {low:.3f} to {high:.3f}")
        if not xs or min(xs) > x0 + 0.5 or max(xs) < x1 - 0.5:
            faults.append("a route that does not run from edge to edge")
        if faults:
            failures.append(f"{name.group(1)} leaves its band: {', '.join(sorted(set(faults)))}")
        else:
            routed[band] += 1
    if len(routed) != len(spans):
        sys.exit(f"m6_bands: trial nets for {len(routed)} of {len(spans)} bands in {args.def_file}")
    violations = len(re.findall(r"^\s*violation type", args.drc.read_text(), re.M))
    for band, count in sorted(routed.items()):
        low, high = spans[band]
        print(f"  band {low:.3f} to {high:.3f} um: {count} trial nets straight on {LAYER}")
    print(f"FIGURE m6_trial_drc {violations}")
    if violations:
        failures.append(f"{violations} router DRC violations")
    finish(failures, "trial route", f"{sum(routed.values())} nets straight across", "faults")


def finish(failures, what, counted, noun="overlaps with the bands"):
    for failure in failures:
        print(f"FAIL {what}: {failure}")
    print(f"FIGURE m6_band_{noun.split()[0]} {len(failures)}")
    if failures:
        print(f"m6_bands: {what}: {len(failures)} {noun} ({counted})")
        sys.exit(1)
    print(f"m6_bands: {what}: the bands are clear ({counted})")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    lef = commands.add_parser("lef")
    lef.add_argument("--lef", type=pathlib.Path, required=True)
    lef.add_argument("--macro", default="tofd_lane")
    routed = commands.add_parser("routed")
    routed.add_argument("--def", dest="def_file", type=pathlib.Path, required=True)
    routed.add_argument("--lef", type=pathlib.Path, required=True, help="the lane's abstract, for its height")
    routed.add_argument("--tech-lef", type=pathlib.Path, nargs="+", required=True, help="for the vias' layers")
    routed.add_argument("--macro", default="tofd_lane")
    routed.add_argument("--wire-width", type=float, default=0.032, help="default M6 width, um")
    trial = commands.add_parser("trial")
    trial.add_argument("--def", dest="def_file", type=pathlib.Path, required=True, help="the scratch session's result")
    trial.add_argument("--drc", type=pathlib.Path, required=True, help="the router's DRC report")
    trial.add_argument("--lef", type=pathlib.Path, required=True, help="the lane's abstract, for its height")
    trial.add_argument("--macro", default="tofd_lane")
    trial.add_argument("--wire-width", type=float, default=0.032, help="default M6 width, um")
    args = parser.parse_args()
    {"lef": check_lef, "routed": check_routed, "trial": check_trial}[args.command](args)


if __name__ == "__main__":
    main()
