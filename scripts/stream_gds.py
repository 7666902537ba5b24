#!/usr/bin/env python3
"""Streams the finished DEF to GDS, with the cells' and macros' own layouts in place of their LEF views."""

import argparse
import sys

import pya


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # lef paths are given whole, since a technology file's own paths count from the DEF's folder
    technology = pya.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = pya.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream: no cell {args.top} in {args.def_file}")

    # the LEF abstracts give way to the layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    result = pya.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    errors = 0
    for cell in result.each_cell():
        if cell.is_empty():
            print(f"stream: cell {cell.name} has no layout")
            errors += 1
        elif cell.name != args.top and cell.parent_cells() == 0:
            print(f"stream: orphan cell {cell.name}")
            errors += 1
    if errors:
        sys.exit(f"stream: {errors} errors")

    result.write(args.out)
    print(f"stream: {args.out}, {sum(1 for _ in result.each_cell())} cells")


if __name__ == "__main__":
    main()
