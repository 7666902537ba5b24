#!/usr/bin/env python3
"""Streams the finished DEF to GDS, with the cells' and macros' own layouts in place of their LEF views."""

import argparse
import os
import re
import sys

import pya


# DEF orientations as KLayout's rotation and mirror codes
ORIENTS = {"N": pya.Trans.R0, "W": pya.Trans.R90, "S": pya.Trans.R180, "E": pya.Trans.R270,
           "FN": pya.Trans.M90, "FE": pya.Trans.M135, "FS": pya.Trans.M0, "FW": pya.Trans.M45}


def block_sizes(lef_files):
    """The SIZE of each CLASS BLOCK macro in the LEF files, in microns."""
    sizes = {}
    for path in lef_files:
        macro = None
        block = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro, block = words[1], False
                elif macro and words[:2] == ["CLASS", "BLOCK"]:
                    block = True
                elif macro and words[:1] == ["ORIGIN"] and (float(words[1]), float(words[2])) != (0.0, 0.0):
                    sys.exit(f"stream: macro {macro} has an ORIGIN other than 0 0, which this script does not place")
                elif macro and block and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def block_components(def_file, masters):
    """Each placed component of the given masters: (master, x, y, orientation), in DEF units."""
    placed = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    with open(def_file) as design:
        for line in design:
            match = pattern.match(line)
            if match and match.group(2) in masters:
                placed.append((match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)))
    return placed


def place_blocks(layout, top, def_file, sizes):
    """Puts each macro where the DEF places it.

    The DEF reader places a mirrored macro (FS) with its origin at the DEF location, one macro height below
    its place: in DEF the location is the lower left corner of the oriented outline. Each macro instance is
    moved so that its oriented outline starts at the DEF location, and the count is checked."""
    placed = block_components(def_file, sizes)
    if not placed:
        return 0
    instances = {}
    for inst in top.each_inst():
        name = layout.cell(inst.cell_index).name
        if name in sizes:
            instances.setdefault((name, inst.trans.disp.x, inst.trans.disp.y), []).append(inst)
    moved = 0
    for master, x, y, orient in placed:
        if orient not in ORIENTS:
            sys.exit(f"stream: {master} at {x} {y} has orientation {orient}")
        width, height = (round(v / layout.dbu) for v in sizes[master])
        rotation = pya.Trans(ORIENTS[orient], 0, 0)
        outline = rotation * pya.Box(0, 0, width, height)
        want = pya.Trans(ORIENTS[orient], x - outline.left, y - outline.bottom)
        candidates = instances.get((master, x, y)) or instances.get((master, want.disp.x, want.disp.y))
        if not candidates:
            sys.exit(f"stream: no instance of {master} at ({x} {y}) {orient} in the DEF's layout")
        inst = candidates.pop()
        inst.trans = want
        bbox = inst.bbox()
        if (bbox.left, bbox.bottom) != (x, y) or bbox.width() != outline.width() or bbox.height() != outline.height():
            sys.exit(f"stream: {master} at ({x} {y}) {orient} lies at {bbox}")
        moved += 1
    return moved


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # lef paths are made absolute: the reader takes relative ones from the DEF's folder and, where no file
    # is there, makes an empty dummy of each macro with only a warning
    for path in args.lef:
        if not os.path.isfile(path):
            sys.exit(f"stream: no LEF {path}")
    args.lef = [os.path.abspath(path) for path in args.lef]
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

    sizes = block_sizes(args.lef)
    print(f"stream: {place_blocks(layout, top, args.def_file, sizes)} macros placed from the DEF")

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
