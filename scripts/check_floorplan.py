#!/usr/bin/env python3
"""Hold a placed level and the flow's settings to the floorplan targets."""
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "flow"))
import tcl_settings  # noqa: E402

# Targets of the specification
LANE_UTILIZATION = 0.66
UTILIZATION_TOLERANCE = 0.03
LANE_ASPECT = 2.0
ASPECT_TOLERANCE = 0.15
BANDS = [(1 / 6, 1 / 9), (1 / 2, 1 / 9), (5 / 6, 1 / 9)]
LANES = 8
CHANNEL_MAX = 12.0
TOP_LAYER = {"tofd_lane": "M6", "tofd_top": "M7"}
LANE_SCAN_CHAINS = {"lane_rclk": [0], "ring_clk": [1], "core_clk": [2, 3]}
TOP_SCAN_CHAINS = {"core_clk": [0, 34, 35, 36], "ring_clk": [1]}
SOUTH_PORTS = ("phy_data", "phy_type", "lane_rclk", "lane_rst_n")
RING_WEST = ("ring_in_valid", "ring_in_data")
RING_EAST = ("ring_out_valid", "ring_out_data")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


class Design:
    """The parts of a DEF that the floorplan targets speak of."""

    def __init__(self, path):
        text = path.read_text()
        self.scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        x0, y0, x1, y1 = (float(value) / self.scale for value in re.search(
            r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups())
        self.width, self.height = x1 - x0, y1 - y0

        self.rows = []
        for x, y, count, step in re.findall(
                r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
            self.rows.append((float(x) / self.scale, float(y) / self.scale,
                              int(count) * float(step) / self.scale))

        self.components = {}
        for entry in self.section(text, "COMPONENTS").split(";"):
            found = re.search(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\w+)",
                              entry, re.S)
            if found:
                name, master, x, y, orient = found.groups()
                self.components[name.replace("\\", "")] = (
                    master, float(x) / self.scale, float(y) / self.scale, orient)

        self.pins = {}
        for entry in self.section(text, "PINS").split("\n    - ")[1:]:
            name = entry.split()[0]
            use = re.search(r"\+ USE (\w+)", entry)
            shapes = []
            for port in entry.split("+ PORT")[1:]:
                place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (\S+) (\S+) \)", port)
                if not place:
                    continue
                x, y = float(place.group(1)), float(place.group(2))
                for layer, a, b, c, d in re.findall(
                        r"\+ LAYER (\w+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", port):
                    xs = sorted(((x + float(a)) / self.scale, (x + float(c)) / self.scale))
                    ys = sorted(((y + float(b)) / self.scale, (y + float(d)) / self.scale))
                    shapes.append((layer, xs[0], ys[0], xs[1], ys[1]))
            self.pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}

        self.blockages = [(layer,) + tuple(float(value) / self.scale for value in corners)
                          for layer, *corners in re.findall(
                              r"- LAYER (\w+) .*?RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)",
                              self.section(text, "BLOCKAGES"))]

        # Supply wires: horizontal and upright stripes with their width
        self.supply = []
        for layer, width, xa, ya, xb, yb in re.findall(
                r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE \w+ \( (\S+) (\S+) \) \( (\S+) (\S+) \)",
                self.section(text, "SPECIALNETS")):
            half = float(width) / self.scale / 2
            xa, ya = float(xa) / self.scale, float(ya) / self.scale
            xb = xa if xb == "*" else float(xb) / self.scale
            yb = ya if yb == "*" else float(yb) / self.scale
            self.supply.append((layer, min(xa, xb) - half, min(ya, yb) - half,
                                max(xa, xb) + half, max(ya, yb) + half))

        # Signal nets: their pins and the layers of their wires
        self.nets = {}
        self.wire_layers = set()
        for entry in self.section(text, "NETS").split(";"):
            found = re.match(r"\s*- (\S+)", entry)
            if not found:
                continue
            pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry)]
            self.nets[found.group(1).replace("\\", "")] = pins
            self.wire_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d)", entry))

    @staticmethod
    def section(text, name):
        start = text.find(f"\n{name} ")
        if start < 0:
            return ""
        return text[start:text.index(f"\nEND {name}", start)]


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        for name, width, height in re.findall(
                r"^MACRO (\S+).*?SIZE (\S+) BY (\S+) ;", pathlib.Path(path).read_text(), re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def bus_index(name):
    found = re.search(r"\[(\d+)\]$", name)
    return int(found.group(1)) if found else 0


def edge_of(design, shapes):
    y = (shapes[0][2] + shapes[0][4]) / 2
    if y < 1.0:
        return "south"
    if y > design.height - 1.0:
        return "north"
    return "side"


def overlaps(low, high, shape):
    return shape[4] > low + 1e-6 and shape[2] < high - 1e-6


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)


def check_bands(check, design, spans, what):
    """Blockages over each span across the die, and no M6 supply or pin inside."""
    m6 = [rect for rect in design.blockages if rect[0] == "M6"]
    for low, high in spans:
        covered = any(rect[1] <= 0.01 and rect[3] >= design.width - 0.01
                      and rect[2] <= low + 0.01 and rect[4] >= high - 0.01 for rect in m6)
        check.expect(covered, f"{what}: no M6 blockage across the die over the band {low:.2f}-{high:.2f} um")
        for shape in design.supply:
            check.expect(not (shape[0] == "M6" and overlaps(low, high, shape)),
                         f"{what}: M6 supply wire at y {shape[2]:.2f}-{shape[4]:.2f} um inside a band")
        for name, pin in design.pins.items():
            for shape in pin["shapes"]:
                check.expect(not (shape[0] == "M6" and overlaps(low, high, shape)),
                             f"{what}: pin {name} on M6 inside a band")


def check_settings_bands(check, settings):
    bands = [tcl_settings.numbers(band) for band in tcl_settings.split(settings["m6_bands"])]
    check.expect(len(bands) == len(BANDS) and all(
        abs(centre - want_centre) < 1e-4 and abs(size - want_size) < 1e-4
        for (centre, size), (want_centre, want_size) in zip(bands, BANDS)),
        f"settings: M6 bands {bands} are not a ninth of the height at 1/6, 1/2 and 5/6")


def check_layers(check, design, settings, level):
    top = TOP_LAYER[level]
    signal = settings["signal_layers"].split("-")[-1]
    check.expect(signal == top, f"settings: signal layers end at {signal}, not {top}")
    above = set(LAYER_ORDER[LAYER_ORDER.index(top) + 1:])
    check.expect(not (design.wire_layers & above), f"routing above {top}: {sorted(design.wire_layers & above)}")
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for shape in pin["shapes"]:
            check.expect(shape[0] not in above, f"pin {name} on {shape[0]}, above {top}")


def check_settings_chains(check, settings, want):
    """The flow's chain numbers of each clock domain."""
    found = {}
    for domain in tcl_settings.split(settings["scan_chains"]):
        clock, *numbers = tcl_settings.split(domain)
        found[clock] = [int(number) for number in numbers]
    check.expect(found == want, f"settings: scan chains {found}, not {want}")


def check_chains(check, design, chains):
    """Each chain runs from scan_in through SI and QN of scan flops to scan_out,
    through any buffers and inverters that the repair put on the way."""
    loads = {}
    outputs = {}
    for net, pins in design.nets.items():
        for inst, pin in pins:
            loads.setdefault(net, []).append((inst, pin))
            if pin in ("QN", "Y"):
                outputs[inst] = net

    def following(net):
        """The scan flops and ports that a net reaches through buffers."""
        found = []
        pending = [net]
        while pending:
            for inst, pin in loads.get(pending.pop(), []):
                master = design.components.get(inst, ("",))[0]
                if inst == "PIN" or pin == "SI":
                    found.append((inst, pin))
                elif pin == "A" and master.startswith(("BUF", "HB", "INV")) and inst in outputs:
                    pending.append(outputs[inst])
        return found

    port_net = {pin: net for net, pins in design.nets.items() for inst, pin in pins if inst == "PIN"}
    for chain in chains:
        net = port_net.get(f"scan_in[{chain}]")
        length = 0
        seen = set()
        ends = False
        while net is not None:
            reached = [entry for entry in following(net) if entry != ("PIN", f"scan_in[{chain}]")]
            flops = [inst for inst, pin in reached if pin == "SI"]
            if ("PIN", f"scan_out[{chain}]") in reached:
                ends = True
                break
            check.expect(len(flops) == 1, f"scan chain {chain}: {net} feeds {len(flops)} SI pins")
            if len(flops) != 1 or flops[0] in seen:
                break
            seen.add(flops[0])
            length += 1
            net = outputs.get(flops[0])
        check.expect(length > 0 and ends, f"scan chain {chain}: {length} flops, not ending on scan_out[{chain}]")


def check_lane(check, design, settings, sizes):
    check_settings_bands(check, settings)
    check.expect(abs(float(settings["utilization"]) - LANE_UTILIZATION) < 1e-6,
                 f"settings: utilization {settings['utilization']}, not {LANE_UTILIZATION}")

    row_area = sum(length * 0.27 for _, _, length in design.rows)
    cell_area = sum(sizes[master][0] * sizes[master][1]
                    for master, *_ in design.components.values() if master in sizes)
    utilization = cell_area / row_area if row_area else 0.0
    check.expect(abs(utilization - LANE_UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"utilization {100 * utilization:.1f}%, target {100 * LANE_UTILIZATION:.0f}%")
    aspect = design.height / design.width
    check.expect(abs(aspect - LANE_ASPECT) <= ASPECT_TOLERANCE, f"outline {aspect:.2f}:1, target 2:1")

    check_bands(check, design, [((c - s / 2) * design.height, (c + s / 2) * design.height) for c, s in BANDS],
                "lane")

    signal = {name: pin for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name, pin in signal.items():
        check.expect(pin["shapes"], f"pin {name} is not placed")
        if not pin["shapes"]:
            continue
        edge = edge_of(design, pin["shapes"])
        layer = pin["shapes"][0][0]
        x = (pin["shapes"][0][1] + pin["shapes"][0][3]) / 2
        base = re.sub(r"\[\d+\]$", "", name)
        if base in SOUTH_PORTS:
            check.expect(edge == "south" and layer == "M5", f"pin {name} on {edge} {layer}, not south M5")
        else:
            check.expect(edge == "north" and layer in ("M5", "M3"), f"pin {name} on {edge} {layer}, not north M5/M3")
        if base in RING_WEST:
            check.expect(x < 0.3 * design.width, f"pin {name} at x {x:.1f} um, not north-west")
        if base in RING_EAST:
            check.expect(x > 0.7 * design.width, f"pin {name} at x {x:.1f} um, not north-east")
    supply = [shape for pin in design.pins.values() if pin["use"] in ("POWER", "GROUND") for shape in pin["shapes"]]
    check.expect(supply and all(shape[0] == "M6" for shape in supply), "supply pins are not all on M6")

    check_layers(check, design, settings, "tofd_lane")
    check_settings_chains(check, settings, LANE_SCAN_CHAINS)
    check_chains(check, design, sorted(sum(LANE_SCAN_CHAINS.values(), [])))


def check_top(check, design, settings, sizes):
    check_settings_bands(check, settings)
    lane_width, lane_height = sizes["tofd_lane"]

    lanes = sorted(((name, x, y, orient) for name, (master, x, y, orient) in design.components.items()
                    if master == "tofd_lane"), key=lambda lane: [int(n) for n in re.findall(r"\d+", lane[0])])
    check.expect(len(lanes) == LANES, f"{len(lanes)} lane instances, not {LANES}")
    for (name, x, y, orient), following in zip(lanes, lanes[1:] + [None]):
        check.expect(orient == "N", f"{name} in orientation {orient}, not N")
        check.expect(abs(y - lanes[0][2]) < 1e-3, f"{name} out of the lane row")
        if following:
            channel = following[1] - x - lane_width
            check.expect(0 < channel <= CHANNEL_MAX, f"channel east of {name} is {channel:.2f} um (lane order west to east, at most {CHANNEL_MAX})")
    row_y = lanes[0][2] if lanes else 0.0
    row_top = row_y + lane_height

    check_bands(check, design, [(row_y + (c - s / 2) * lane_height, row_y + (c + s / 2) * lane_height)
                                for c, s in BANDS], "top")

    # Standard cells stay out of the channels between the lanes
    for name, (master, x, y, orient) in design.components.items():
        if master in ("tofd_lane",) or master.startswith("fakeram") or master not in sizes:
            continue
        if not row_y <= y < row_top:
            continue
        for (_, lane_x, _, _), following in zip(lanes, lanes[1:]):
            if lane_x + lane_width <= x < following[1]:
                check.failures.append(f"cell {name} in the channel east of lane at x {lane_x:.1f} um")

    centre = design.width / 2
    rams = [(name, master, x, y, orient) for name, (master, x, y, orient) in design.components.items()
            if master.startswith("fakeram")]
    check.expect(len(rams) == 8, f"{len(rams)} SRAMs, not 8")
    for name, master, x, y, orient in rams:
        check.expect(y >= row_top, f"{name} is not north of the lanes")
        mid = x + sizes[master][0] / 2
        want = "FN" if mid < centre else "N"
        check.expect(orient == want, f"{name} in orientation {orient}: its pin edge does not face the centre")

    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND") or not pin["shapes"]:
            continue
        edge = edge_of(design, pin["shapes"])
        base = re.sub(r"\[\d+\]$", "", name)
        if base in SOUTH_PORTS:
            bits = {"phy_data": 32, "phy_type": 3}.get(base, 1)
            lane = bus_index(name) // bits
            x = (pin["shapes"][0][1] + pin["shapes"][0][3]) / 2
            inside = lane < len(lanes) and lanes[lane][1] <= x <= lanes[lane][1] + lane_width
            check.expect(edge == "south" and inside, f"pin {name} is not on the south edge under lane {lane}")
        else:
            check.expect(edge == "north", f"pin {name} on the {edge} edge, not north")

    check_layers(check, design, settings, "tofd_top")
    check_settings_chains(check, settings, TOP_SCAN_CHAINS)
    check_chains(check, design, sorted(sum(TOP_SCAN_CHAINS.values(), [])))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", choices=["tofd_lane", "tofd_top"], required=True)
    parser.add_argument("--def", dest="def_file", type=pathlib.Path, required=True)
    parser.add_argument("--settings", type=pathlib.Path, required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEFs, for their sizes")
    args = parser.parse_args()

    for path in [args.def_file, args.settings] + [pathlib.Path(lef) for lef in args.lef]:
        if not path.is_file():
            sys.exit(f"check_floorplan: missing {path}")
    design = Design(args.def_file)
    settings = tcl_settings.load(args.settings)
    sizes = read_sizes(args.lef)
    check = Check()
    if args.level == "tofd_lane":
        check_lane(check, design, settings, sizes)
    else:
        check_top(check, design, settings, sizes)

    for failure in check.failures:
        print(f"FAIL {args.level}: {failure}")
    if check.failures:
        print(f"check_floorplan: {args.level} misses {len(check.failures)} targets")
        sys.exit(1)
    print(f"check_floorplan: {args.level} meets the floorplan targets")


if __name__ == "__main__":
    main()
