#!/usr/bin/env python3
"""Density of each layer of a GDS, over the die and by 800 um window.

Counts a layer as the kit's density deck does (drawing, filler and, for
Activ, mask datatypes, less the slits) over the deck's windows: 800 um
stepped by 400 um from the lower left corner, with a last column and row
ending on the die's edges. The deck itself is the sign-off's check; this
records the figures that its report leaves out where a rule passes.

    python3 runs/density_table.py --gds build/moco/6_filled.gds --top moco
"""

import argparse
import multiprocessing
import sys

import klayout.db as db

WINDOW = 800.0
STEP = 400.0
# name: (datatypes joined, datatype taken away, global min, global max,
# window min, window max), from the kit's density deck and rule values
LAYERS = {
    "Activ": (1, (0, 22, 20), None, 35, 55, 25, 65),
    "GatPoly": (5, (0, 22), None, 15, None, None, None),
    "Metal1": (8, (0, 22), 24, 35, 60, 25, 75),
    "Metal2": (10, (0, 22), 24, 35, 60, 25, 75),
    "Metal3": (30, (0, 22), 24, 35, 60, 25, 75),
    "Metal4": (50, (0, 22), 24, 35, 60, 25, 75),
    "Metal5": (67, (0, 22), 24, 35, 60, 25, 75),
    "TopMetal1": (126, (0, 22), 24, 25, 70, None, None),
    "TopMetal2": (134, (0, 22), 24, 25, 70, None, None),
}
STATE = {}


def windows(die, dbu):
    size, step = int(round(WINDOW / dbu)), int(round(STEP / dbu))

    def starts(low, high):
        count = max(1 + (high - low - size) // step, 1)
        found = [low + k * step for k in range(count)]
        if high > found[-1] + size:
            found.append(high - size)
        return found

    return [db.Box(x, y, x + size, y + size) for x in starts(die.left, die.right)
            for y in starts(die.bottom, die.top)]


def measure(name):
    layout, top, die = STATE["layout"], STATE["top"], STATE["die"]
    gds, joined, slit = LAYERS[name][:3]

    def region(box):
        shapes = db.Region()
        for datatype in joined:
            index = layout.find_layer(gds, datatype)
            if index is not None:
                shapes.insert(db.RecursiveShapeIterator(layout, top, index, box))
        if slit is not None:
            index = layout.find_layer(gds, slit)
            if index is not None:
                shapes -= db.Region(db.RecursiveShapeIterator(layout, top, index, box))
        return (shapes & db.Region(box)).merged()

    chip = die.area()
    total = 0
    by_window = []
    # the die in strips, so that no region grows too large
    strip = int(round(STEP / layout.dbu))
    for x in range(die.left, die.right, strip):
        total += region(db.Box(x, die.bottom, min(x + strip, die.right), die.top)).area()
    for box in windows(die, layout.dbu):
        by_window.append((region(box).area() / (box & die).area(), box))
    return name, total / chip, by_window


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--rst", action="store_true", help="print rows of an RST table")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit("density_table: no cell %s" % args.top)
    STATE.update(layout=layout, top=top, die=top.bbox())
    with multiprocessing.get_context("fork").Pool(args.workers) as pool:
        results = pool.map(measure, list(LAYERS), chunksize=1)
    dbu = layout.dbu
    for name, overall, by_window in results:
        low, high = min(by_window, key=lambda item: item[0]), max(by_window, key=lambda item: item[0])
        gmin, gmax, wmin, wmax = LAYERS[name][3:]

        def limit(low_limit, high_limit):
            return "%s to %s" % ("%d%%" % low_limit if low_limit is not None else "-",
                                 "%d%%" % high_limit if high_limit is not None else "-")

        def at(box):
            return "(%.0f, %.0f)" % (box.left * dbu, box.bottom * dbu)

        if args.rst:
            print("   * - %s\n     - %.2f%%\n     - %s\n     - %.2f%% at %s\n     - %.2f%% at %s\n     - %s"
                  % (name, 100 * overall, limit(gmin, gmax), 100 * low[0], at(low[1]), 100 * high[0], at(high[1]),
                     limit(wmin, wmax) if wmin is not None or wmax is not None else "no window rule"))
        else:
            print("%-10s global %6.2f%% (%s)  windows %6.2f%% at %s to %6.2f%% at %s (%s), %d windows"
                  % (name, 100 * overall, limit(gmin, gmax), 100 * low[0], at(low[1]), 100 * high[0],
                     at(high[1]), limit(wmin, wmax), len(by_window)))


if __name__ == "__main__":
    sys.exit(main())
