#!/usr/bin/env python3
"""Write the lane's abstract for the top from its placed DEF.

M6 is obstructed only outside the reserved bands, so that the top can route
the bands across the lane row; the stock abstract would close all of M6.
"""
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import tcl_settings  # noqa: E402

# Clearance from a pin to the obstruction on its layer, in microns
CLEARANCE = {"M3": 0.054, "M5": 0.072, "M6": 0.096}


def transform(orient, dx, dy):
    return {
        "N": (dx, dy), "S": (-dx, -dy), "E": (dy, -dx), "W": (-dy, dx),
        "FN": (-dx, dy), "FS": (dx, -dy), "FE": (dy, dx), "FW": (-dy, -dx),
    }[orient]


def read_def(path):
    text = path.read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / scale for value in
           re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    pins = []
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1)
        use = re.search(r"\+ USE (\w+)", entry)
        use = use.group(1) if use else "SIGNAL"
        shapes = []
        for port in entry.split("+ PORT")[1:]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (\S+) (\S+) \) (\w+)", port)
            x, y, orient = float(place.group(1)), float(place.group(2)), place.group(3)
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+ LAYER (\w+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", port):
                corners = [transform(orient, float(px), float(py))
                           for px, py in ((x1, y1), (x2, y2))]
                xs = sorted((x + cx) / scale for cx, _ in corners)
                ys = sorted((y + cy) / scale for _, cy in corners)
                shapes.append((layer, xs[0], ys[0], xs[1], ys[1]))
        pins.append({"name": name, "direction": direction, "use": use, "shapes": shapes})
    return die, pins


def edge_layer_obstruction(layer, width, height, shapes):
    """Whole block on this layer, less a notch around each edge pin, so that
    no obstruction overlaps a pin of its own layer."""
    clear = CLEARANCE[layer]
    south = sorted(shape for shape in shapes if shape[2] < height / 2)
    north = sorted(shape for shape in shapes if shape[2] >= height / 2)
    low = max([shape[4] for shape in south], default=0.0) + clear if south else 0.0
    high = min([shape[2] for shape in north], default=height) - clear if north else height
    rects = [(0.0, low, width, high)]
    for strip, y1, y2 in ((south, 0.0, low), (north, high, height)):
        start = 0.0
        for _, x1, _, x2, _ in strip:
            if x1 - clear > start:
                rects.append((start, y1, x1 - clear, y2))
            start = x2 + clear
        if strip and start < width:
            rects.append((start, y1, width, y2))
    return rects


def band_obstruction(width, height, bands, straps):
    """M6 outside the bands, less a gap around each supply strap."""
    clear = CLEARANCE["M6"]
    edges = [0.0]
    for centre, size in bands:
        edges += [(centre - size / 2) * height, (centre + size / 2) * height]
    edges.append(height)
    rects = []
    for y1, y2 in zip(edges[0::2], edges[1::2]):
        cuts = sorted((shape[2] - clear, shape[4] + clear) for shape in straps
                      if shape[4] > y1 and shape[2] < y2)
        start = y1
        for cut_low, cut_high in cuts:
            if cut_low > start:
                rects.append((0.0, start, width, cut_low))
            start = max(start, cut_high)
        if start < y2:
            rects.append((0.0, start, width, y2))
    return rects


def macro_text(name, width, height, pins, obstructions):
    """LEF of one block: its pins as placed, and each layer's obstructions."""
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             f"MACRO {name}", "  CLASS BLOCK ;", f"  FOREIGN {name} 0 0 ;",
             "  ORIGIN 0 0 ;", f"  SIZE {width:.3f} BY {height:.3f} ;", "  SYMMETRY X Y ;"]
    for pin in pins:
        lines += [f"  PIN {pin['name']}", f"    DIRECTION {pin['direction']} ;",
                  f"    USE {pin['use']} ;"]
        if pin["use"] in ("POWER", "GROUND"):
            lines.append("    SHAPE ABUTMENT ;")
        lines.append("    PORT")
        for layer, a, b, c, d in pin["shapes"]:
            lines += [f"      LAYER {layer} ;", f"        RECT {a:.3f} {b:.3f} {c:.3f} {d:.3f} ;"]
        lines += ["    END", f"  END {pin['name']}"]

    lines.append("  OBS")
    for layer, rects in obstructions:
        lines.append(f"    LAYER {layer} ;")
        lines += [f"      RECT {a:.3f} {b:.3f} {c:.3f} {d:.3f} ;" for a, b, c, d in rects]
    lines += ["  END", f"END {name}", "", "END LIBRARY", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", type=pathlib.Path, required=True)
    parser.add_argument("--settings", type=pathlib.Path, required=True)
    parser.add_argument("--name", default="tofd_lane")
    parser.add_argument("-o", "--output", type=pathlib.Path, required=True)
    args = parser.parse_args()

    settings = tcl_settings.load(args.settings)
    bands = [tcl_settings.numbers(band) for band in tcl_settings.split(settings["m6_bands"])]
    (x0, y0, x1, y1), pins = read_def(args.def_file)
    width, height = x1 - x0, y1 - y0

    signal = [shape for pin in pins if pin["use"] not in ("POWER", "GROUND") for shape in pin["shapes"]]
    supply = [shape for pin in pins if pin["use"] in ("POWER", "GROUND") for shape in pin["shapes"]]
    if any(shape[0] not in ("M3", "M5") for shape in signal):
        sys.exit("lane_abstract: signal pins are expected on M3 and M5 only")
    if any(shape[0] != "M6" for shape in supply):
        sys.exit("lane_abstract: supply pins are expected on M6 only")

    obstructions = []
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6"):
        if layer in ("M3", "M5"):
            rects = edge_layer_obstruction(layer, width, height,
                                           [shape for shape in signal if shape[0] == layer])
        elif layer == "M6":
            rects = band_obstruction(width, height, bands, supply)
        else:
            rects = [(0.0, 0.0, width, height)]
        obstructions.append((layer, rects))

    args.output.write_text(macro_text(args.name, width, height, pins, obstructions))


if __name__ == "__main__":
    main()
