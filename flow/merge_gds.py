import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="GDS of a routed level from its DEF and the GDS of its cells")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("top")
    parser.add_argument("out", metavar="OUT")
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--empty", help="pattern of the cells that may stay without layout")
    parser.add_argument("--read-once", action="store_true",
                        help="lay each cell from the first GDS that holds it")
    args = parser.parse_args()

    # The kit's layer file names the LEFs relative to the DEF, and a DEF read without its LEFs
    # loses its vias with only a warning, so every LEF goes by its full path.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in args.lef]

    # every cell but the top and its vias emptied, for the GDS files to fill
    layout = db.Layout()
    layout.read(args.def_file, options)
    top_index = layout.cell(args.top).cell_index()
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
            if args.read_once:
                cell.ghost_cell = True

    # A GDS that carries its own copies of the kit's cells and vias, as the lane's does, would
    # double their shapes. With --read-once the emptied cells are ghosts, which the first GDS that
    # holds them fills, and a cell that has a layout already is skipped.
    reading = db.LoadLayoutOptions()
    if args.read_once:
        reading.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for name in args.gds:
        layout.read(name, reading)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(layout.cell(args.top))

    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty():
            if args.empty and re.match(args.empty, cell.name):
                print(f"empty cell {cell.name}, allowed")
            else:
                print(f"error: cell {cell.name} has no layout")
                errors += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"error: orphan cell {cell.name}")
            errors += 1
    merged.write(args.out)
    print(f"wrote {args.out}, {merged.cells()} cells")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
