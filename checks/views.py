#!/usr/bin/env python3
"""Hand-off views of one level against its own netlist."""
import argparse
import pathlib
import re
import sys

import klayout.db as kdb

PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
KEYWORDS = {"input", "output", "inout", "wire", "assign", "module", "endmodule", "supply0", "supply1"}


def bits(name, width):
    if not width:
        return [name]
    high, low = (int(value) for value in width.split(":"))
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(low, high + step, step)]


def read_netlist(path, design):
    """Ports with their directions, net names and instances by cell, of one module."""
    ports, nets, instances = {}, set(), {}
    inside = False
    statement = ""
    with path.open() as stream:
        for line in stream:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(design)}\b", line) is not None
                continue
            statement += line
            if ";" not in line:
                continue
            text, statement = " ".join(statement.split()), ""
            if text == "endmodule" or text.startswith("endmodule"):
                break
            declared = re.match(r"(input|output|inout|wire)\s+(?:\[(\d+:\d+)\]\s+)?(\\\S+|\w+)\s*;", text)
            if declared:
                kind, width, name = declared.groups()
                for bit in bits(name.lstrip("\\"), width):
                    nets.add(bit)
                    if kind != "wire":
                        ports[bit] = kind
                continue
            cell = re.match(r"(\\\S+|\w+)\s+(\\\S+|\w+)\s*\(", text)
            if cell and cell.group(1) not in KEYWORDS:
                instances[cell.group(2).lstrip("\\")] = cell.group(1)
    if not inside:
        sys.exit(f"views: no module {design} in {path}")
    return ports, nets, instances


def read_dump(path):
    lef_pins, lef_size, lib_pins, clocks = {}, None, {}, {}
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:2] == ["lef", "size"]:
            lef_size = (float(words[2]), float(words[3]))
        elif words[:2] == ["lef", "pin"]:
            lef_pins[words[2]] = (words[3], words[4])
        elif words[0] == "lib" and words[2] == "pin":
            lib_pins.setdefault(words[1], {})[words[3]] = words[4]
        elif words[0] == "sdc" and words[2] == "clock":
            clocks.setdefault(words[1], set()).add(words[3])
        else:
            sys.exit(f"views: cannot read '{line}' in {path}")
    return lef_pins, lef_size, lib_pins, clocks


def compare(failures, what, found, expected):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    wrong = sorted(name for name in set(found) & set(expected) if found[name] != expected[name])
    for label, names in (("lacks", missing), ("has extra", extra), ("has the wrong direction on", wrong)):
        if names:
            shown = ", ".join(names[:5]) + (f" and {len(names) - 5} more" if len(names) > 5 else "")
            failures.append(f"{what} {label} {shown}")


def read_spef(path):
    """Design name, net names and instance names of a SPEF file."""
    names, nets, instances, design = {}, set(), set(), None
    with path.open() as stream:
        for line in stream:
            if line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif line.startswith("*D_NET "):
                nets.add(names.get(line.split()[1], line.split()[1]))
            elif line.startswith("*I "):
                instance = line.split()[1].rsplit(":", 1)[0]
                instances.add(names.get(instance, instance))
            elif line.startswith("*") and line[1:2].isdigit():
                key, value = line.split(None, 1)
                names[key] = value.strip()
    return design, {net.replace("\\", "") for net in nets}, {name.replace("\\", "") for name in instances}


def check_gds(failures, path, design, size, expected):
    layout = kdb.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        failures.append(f"GDS top cells are {tops}, not {design}")
        return
    top = layout.cell(design)
    box = top.dbbox()
    if box.left < -0.001 or box.bottom < -0.001 or box.right > size[0] + 0.001 or box.top > size[1] + 0.001:
        failures.append(f"GDS extends to {box}, beyond the abstract's {size[0]} x {size[1]} um")
    counts = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        counts[name] = counts.get(name, 0) + instance.size()
    for name, number in expected.items():
        if counts.get(name, 0) != number:
            failures.append(f"GDS places {counts.get(name, 0)} of {name}, not {number}")
    placed = "".join(f", {counts.get(name, 0)} {name}" for name in expected)
    print(f"views: GDS {design} {box.width():.3f} x {box.height():.3f} um{placed}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--views", type=pathlib.Path, required=True, help="the level's views folder")
    parser.add_argument("--dump", type=pathlib.Path, required=True, help="written by view_readback.tcl")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--blocks", nargs="*", default=[], help="NAME=COUNT placed in the GDS top cell")
    args = parser.parse_args()

    level, views = args.level, args.views
    for path in [views / f"{level}{suffix}" for suffix in (".gds", ".lef", ".v", "_logic.v", ".spef")] + [args.dump]:
        if not path.is_file():
            sys.exit(f"views: missing {path}")
    failures = []

    ports, nets, instances = read_netlist(views / f"{level}_logic.v", level)
    full_ports, _, full_instances = read_netlist(views / f"{level}.v", level)
    if not ports:
        sys.exit(f"views: {level}_logic.v has no ports")

    # Netlists
    compare(failures, f"{level}.v", full_ports, ports)
    physical = sorted({cell for cell in instances.values() if PHYSICAL.match(cell)})
    if physical:
        failures.append(f"{level}_logic.v holds physical cells: {', '.join(physical)}")
    dropped = {name: cell for name, cell in full_instances.items() if name not in instances}
    if not dropped or any(not PHYSICAL.match(cell) for cell in dropped.values()):
        kept = sorted(name for name, cell in dropped.items() if not PHYSICAL.match(cell))
        failures.append(f"{level}_logic.v differs from {level}.v in more than the physical cells: {kept[:5]}"
                        if dropped else f"{level}.v holds no taps or fillers")
    print(f"views: {level}.v {len(full_instances)} instances, {level}_logic.v {len(instances)}, "
          f"{len(ports)} ports")

    # Abstract and timing views, as the session read them
    lef_pins, lef_size, lib_pins, clocks = read_dump(args.dump)
    if lef_size is None:
        sys.exit(f"views: {args.dump} gives no size of the abstract")
    signals = {name: direction for name, (direction, use) in lef_pins.items() if use not in ("power", "ground")}
    supplies = sorted(name for name, (_, use) in lef_pins.items() if use in ("power", "ground"))
    compare(failures, f"{level}.lef", signals, ports)
    if not supplies:
        failures.append(f"{level}.lef has no supply pin")
    for corner in args.corners:
        name = f"{level}_{corner}"
        if name not in lib_pins:
            failures.append(f"{name}.lib was not read back")
            continue
        compare(failures, f"{name}.lib", lib_pins[name], ports)
    print(f"views: {level}.lef {len(signals)} signal pins and {', '.join(supplies)}; "
          + ", ".join(f"{name}.lib {len(pins)} pins" for name, pins in sorted(lib_pins.items())))

    # Parasitics
    design, spef_nets, spef_instances = read_spef(views / f"{level}.spef")
    if design != level:
        failures.append(f"{level}.spef is for design {design}")
    unknown_nets = sorted(spef_nets - nets)
    unknown_instances = sorted(spef_instances - set(instances))
    if not spef_nets:
        failures.append(f"{level}.spef holds no nets")
    if unknown_nets:
        failures.append(f"{level}.spef names {len(unknown_nets)} nets not in the netlist, such as {unknown_nets[:3]}")
    if unknown_instances:
        failures.append(f"{level}.spef names {len(unknown_instances)} instances not in the netlist, "
                        f"such as {unknown_instances[:3]}")
    print(f"views: {level}.spef {len(spef_nets)} nets and {len(spef_instances)} instances")

    # Constraints of each mode
    for mode in ("func", "shift"):
        text = (views / f"{level}_{mode}.sdc").read_text()
        written = set(re.findall(r"create_clock -name (\S+)", text))
        read = clocks.get(mode, set())
        if not written or read != written:
            failures.append(f"{level}_{mode}.sdc creates clocks {sorted(written)}, read back as {sorted(read)}")
        print(f"views: {level}_{mode}.sdc clocks {' '.join(sorted(read))}")

    # Layout
    expected = {}
    for block in args.blocks:
        name, count = block.split("=")
        expected[name] = int(count)
    check_gds(failures, views / f"{level}.gds", level, lef_size, expected)

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(f"views: {len(failures)} faults in the views of {level}")
    print(f"views: {level} views read back")


if __name__ == "__main__":
    main()
