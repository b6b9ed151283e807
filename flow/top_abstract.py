#!/usr/bin/env python3
"""Write the top's abstract for the SoC from its routed DEF.

The lanes' M6 bands cross the whole die, and the SoC routes its sensor-control
and sideband wires through them, so M6 stays open wherever the routed top
holds a routing blockage across its full width.
"""
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import lane_abstract  # noqa: E402

# Spacing of a 1.6 um M9 strap to a long parallel shape
STRAP_CLEARANCE = 1.0


def full_width_blockages(path, layer, width):
    """Routing blockages of one layer that run across the whole die."""
    text = path.read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.find("\nBLOCKAGES ")
    if start < 0:
        return []
    section = text[start:text.index("\nEND BLOCKAGES", start)]
    spans = []
    for x1, y1, x2, y2 in re.findall(
            rf"- LAYER {layer} RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", section):
        x1, y1, x2, y2 = (float(value) / scale for value in (x1, y1, x2, y2))
        if x1 <= 0.0 and x2 >= width:
            spans.append((y1, y2))
    return sorted(spans)


def strap_obstruction(width, height, straps):
    """Whole block, less a gap around each vertical supply strap."""
    rects = []
    start = 0.0
    for _, x1, _, x2, _ in sorted(straps, key=lambda shape: shape[1]):
        if x1 - STRAP_CLEARANCE > start:
            rects.append((start, 0.0, x1 - STRAP_CLEARANCE, height))
        start = max(start, x2 + STRAP_CLEARANCE)
    if start < width:
        rects.append((start, 0.0, width, height))
    return rects


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", type=pathlib.Path, required=True)
    parser.add_argument("--name", default="tofd_top")
    parser.add_argument("--bands", type=int, default=3, help="reserved M6 bands that the DEF must hold")
    parser.add_argument("-o", "--output", type=pathlib.Path, required=True)
    args = parser.parse_args()

    (x0, y0, x1, y1), pins = lane_abstract.read_def(args.def_file)
    width, height = x1 - x0, y1 - y0
    spans = full_width_blockages(args.def_file, "M6", width)
    if len(spans) != args.bands:
        sys.exit(f"top_abstract: {len(spans)} full-width M6 blockages in {args.def_file}, not {args.bands}")
    bands = [((low + high) / 2 / height, (high - low) / height) for low, high in spans]

    signal = [shape for pin in pins if pin["use"] not in ("POWER", "GROUND") for shape in pin["shapes"]]
    supply = [shape for pin in pins if pin["use"] in ("POWER", "GROUND") for shape in pin["shapes"]]
    if any(shape[0] not in ("M3", "M5") for shape in signal):
        sys.exit("top_abstract: signal pins are expected on M3 and M5 only")
    if any(shape[0] != "M9" or shape[3] - shape[1] > shape[4] - shape[2] for shape in supply):
        sys.exit("top_abstract: supply pins are expected as vertical M9 straps only")

    # Routing layers M1 to M7, and the M8 and M9 meshes
    obstructions = []
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"):
        if layer in ("M3", "M5"):
            rects = lane_abstract.edge_layer_obstruction(
                layer, width, height, [shape for shape in signal if shape[0] == layer])
        elif layer == "M6":
            rects = lane_abstract.band_obstruction(width, height, bands, [])
        elif layer == "M9":
            rects = strap_obstruction(width, height, supply)
        else:
            rects = [(0.0, 0.0, width, height)]
        obstructions.append((layer, rects))

    args.output.write_text(lane_abstract.macro_text(args.name, width, height, pins, obstructions))


if __name__ == "__main__":
    main()
