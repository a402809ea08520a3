#!/usr/bin/env python3
"""Writes a copy of a routed DEF in which every metal fill box is a shape of VSS."""

# The extraction then counts the fill as metal held at ground, which adds at
# least as much capacitance to each net as the real, floating fill, so slack
# on this copy bounds the filled layout's slack from below. Activ and GatPoly
# fill are left out: the extraction models the routing layers only. The copy
# is for timing alone; its grid is not in one piece.

import argparse
import re
import sys

METALS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--shapes", required=True, help="fill boxes from fill_gds.py --shapes")
    parser.add_argument("--net", default="VSS")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    lines = open(args.def_file).read().split("\n")
    units = None
    start = end = None
    in_special = False
    for number, line in enumerate(lines):
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[:1] == ["SPECIALNETS"]:
            in_special = True
        elif words[:2] == ["END", "SPECIALNETS"]:
            in_special = False
        elif in_special and start is None and words[:2] == ["-", args.net]:
            start = number
        if start is not None and end is None and number >= start and line.rstrip().endswith(";"):
            end = number
    if units is None or start is None or end is None:
        sys.exit("fill_bound_def: %s lacks %s" % (args.def_file, "UNITS" if units is None else
                                                  "the special net " + args.net))

    rects = []
    counts = {}
    for line in open(args.shapes):
        words = line.split()
        if len(words) != 5:
            sys.exit("fill_bound_def: cannot read %r" % line)
        layer = words[0]
        if layer not in METALS:
            continue
        x1, y1, x2, y2 = (int(round(float(value) * units)) for value in words[1:])
        rects.append("      + RECT %s ( %d %d ) ( %d %d )" % (layer, x1, y1, x2, y2))
        counts[layer] = counts.get(layer, 0) + 1
    if not rects:
        sys.exit("fill_bound_def: no metal fill in %s" % args.shapes)

    last = re.sub(r"\s*;\s*$", "", lines[end])
    lines[end:end + 1] = [last] + rects[:-1] + [rects[-1] + " ;"]
    with open(args.output, "w") as out:
        out.write("\n".join(lines))
    print("fill_bound_def: %s on %s: %s" % (len(rects), args.net,
                                           ", ".join("%s %d" % item for item in sorted(counts.items()))))


if __name__ == "__main__":
    sys.exit(main())
