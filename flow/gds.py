#!/usr/bin/env python3
# ======================================================================
# gds.py    final DEF and cell layouts merged into one GDS
# ======================================================================

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the cells")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology file gives the layer map. Its LEF paths would count
    # from the DEF's folder, so they are given in full here.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: the DEF has no cell {args.top}")

    # Cells keep their names and lose what the LEF drew, and the cell
    # layouts fill them. Vias of the DEF stay as they are.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.cells:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = []
    for cell in merged.each_cell():
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            errors.append(f"cell {cell.name} has no layout")
        if cell.name != args.top and cell.parent_cells() == 0:
            errors.append(f"cell {cell.name} is placed nowhere")
    if errors:
        sys.exit("gds: " + "; ".join(errors[:10]))

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    merged.write(args.out, options)
    print(f"gds: {args.out}, {merged.cells()} cells")


if __name__ == "__main__":
    main()
