#!/usr/bin/env python3
"""Layout stream of a routed level."""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells, macros and blocks")
    parser.add_argument("--allow-empty", default="", help="pattern of cell names that may have no layout")
    parser.add_argument("--blocks", nargs="*", default=[], help="hardened blocks among the layouts")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Read the layouts that stand in for the LEF macros
    cell_layouts = []
    for path in args.gds:
        layout = db.Layout()
        layout.read(path)
        cell_layouts.append(layout)
        print(f"gds: {path}, {layout.cells()} cells")
    known = {layout.cell(index).name for layout in cell_layouts for index in range(layout.cells())}

    # Read the DEF with the kit's layer map, taking every cell from those layouts
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    # Name the LEF files by absolute paths, since the reader takes relative
    # ones from the DEF's folder
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layouts = cell_layouts
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Allow only the named cells to stay without a layout
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    masters = {layout.cell(instance.cell_index).name: layout.cell(instance.cell_index) for instance in top.each_inst()}
    missing = sorted(name for name, cell in masters.items() if name not in known and cell.bbox().empty())
    empty = [name for name in missing if allowed and allowed.fullmatch(name)]
    faults = [name for name in missing if name not in empty]
    for name in empty:
        print(f"gds: {name} has no layout and stays empty, as allowed")
    if faults:
        print(f"gds: no layout for {', '.join(faults)}")
        return 1

    # Put each block where the DEF places it. The reader mirrors a block
    # that a DEF turns over (FS, FN) about its own origin, which leaves it
    # one block height or width off its place.
    if args.blocks:
        places = {}
        text = open(args.def_file).read()
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
            name, master, x, y = match.groups()
            if master in args.blocks:
                places[name] = (int(x) / units, int(y) / units)
        moved = 0
        for instance in top.each_inst():
            name = instance.property(1)
            if name not in places:
                continue
            box = instance.bbox().to_dtype(layout.dbu)
            shift_x = places[name][0] - box.left
            shift_y = places[name][1] - box.bottom
            if abs(shift_x) > layout.dbu or abs(shift_y) > layout.dbu:
                instance.transform(db.DTrans(shift_x, shift_y))
                moved += 1
                print(f"gds: moved block {name} by {shift_x:.3f}, {shift_y:.3f} um onto its place")
        if len(places) == 0:
            print(f"gds: no instance of {', '.join(args.blocks)} in the DEF")
            return 1

    layout.write(args.output)
    print(f"gds: wrote {args.output}, top cell {top.name}, {len(masters)} masters, {top.bbox().width() * layout.dbu:.3f} x {top.bbox().height() * layout.dbu:.3f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
