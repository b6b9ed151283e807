"""GDS of a level: its final DEF with the cells' and blocks' own layouts."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--allow-empty", default="", help="cells that may stay without a layout")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # The technology's LEF paths count from the DEF's folder, so we name
    # every LEF ourselves and by its full path.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # Cells from the DEF are empty shells, filled from the layouts below
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    # Pins onto the drawing layer
    # The DEF reader draws a port only on the pin purpose (datatype 251).
    # A wire of the level above that lands on the pin must find metal there.
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.datatype == 251:
            drawing = layout.layer(info.layer, 0)
            top.shapes(drawing).insert(top.shapes(index))

    # Every instantiated cell has a layout, or is allowed none
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not cell.name.startswith("VIA_"):
            if allowed is None or not allowed.fullmatch(cell.name):
                missing.append(cell.name)
    if missing:
        sys.exit(f"gds: no layout for {', '.join(sorted(missing))}")

    # Only the tree under the top cell
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)
    result.write(args.output)
    print(f"gds: {args.output}, {len(list(result.each_cell()))} cells")


if __name__ == "__main__":
    main()
