#!/usr/bin/env python3
"""Stream a routed DEF out to GDS with the cells' and macros' own layouts."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--top", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)), config.map_file)
    config.lef_files = [os.path.abspath(lef) for lef in args.lef]
    config.read_lef_with_def = False

    # Macros and cells are taken from their own layouts, not from LEF.
    cell_layouts = []
    for path in args.gds:
        layout = db.Layout()
        layout.read(path)
        cell_layouts.append(layout)
    config.macro_layouts = cell_layouts
    config.macro_resolution_mode = 0
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit("def_to_gds: no cell %s in %s" % (args.top, args.def_file))

    # Every cell placed in the top must hold a layout of its own. Deeper down,
    # the SRAMs' own layouts hold some empty bit-cell frames, which stay.
    empty = sorted(layout.cell(index).name for index in top.each_child_cell()
                   if layout.cell(index).is_empty())
    if empty:
        sys.exit("def_to_gds: %d cells without a layout, such as %s" % (len(empty), ", ".join(empty[:5])))

    top.write(args.output)
    print("def_to_gds: wrote %s, %d cells under %s" % (args.output, len(top.called_cells()), args.top))


if __name__ == "__main__":
    main()
