#!/usr/bin/env python3
"""A small GDS with three planted faults for the floorplan check's GDS part."""

import argparse
import re
import subprocess

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    keepout = float(subprocess.run(["tclsh"], input="source {%s}\nputs $keepout_size" % args.settings,
                                   capture_output=True, text=True, check=True).stdout.split()[-1])
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("moco")

    def box(layer, datatype, x1, y1, x2, y2):
        top.shapes(layout.layer(layer, datatype)).insert(db.DBox(x1, y1, x2, y2))

    lx, ly, ux, uy = die
    box(189, 4, lx, ly, ux, uy)                                   # outline
    cx, cy = (lx + ux) / 2, (ly + uy) / 2
    box(10, 22, cx, cy, cx + 5, cy + 2)                           # legal Metal2 fill
    box(30, 22, ux - keepout / 2, ly + keepout / 2, ux - keepout / 2 + 2, ly + keepout / 2 + 5)  # in the keep-out
    box(134, 0, cx + 20, cy, cx + 30, cy + 10)                    # TopMetal2
    box(8, 22, lx + 0.2, cy, lx + 2.2, cy + 5)                    # Metal1 fill at the outline
    layout.write(args.output)


if __name__ == "__main__":
    main()
