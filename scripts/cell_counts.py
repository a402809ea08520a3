#!/usr/bin/env python3
"""Counts the placed cells of a DEF by class, with their area from the LEF."""

import argparse
import re

CLASSES = [
    ("scan flops", r"sg13g2_sdf"),
    ("plain flops", r"sg13g2_df"),
    ("latches", r"sg13g2_dl[hl]"),
    ("clock gates", r"sg13g2_(s?lgcp)"),
    ("tie cells", r"sg13g2_tie"),
    ("buffers", r"sg13g2_buf_"),
    ("inverters", r"sg13g2_inv_"),
    ("delay cells", r"sg13g2_dlygate"),
    ("antenna cells", r"sg13g2_antenna"),
    ("fill and decap", r"sg13g2_(fill|decap)"),
    ("SRAM macros", r"RM_IHPSG13_"),
    ("logic", r"sg13g2_"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    sizes = {}
    for path in args.lef:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = float(words[1]) * float(words[3])

    text = open(args.def_file).read()
    components = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.M | re.S).group(0)
    counts = {label: [0, 0.0] for label, _ in CLASSES}
    for master in re.findall(r"^\s*- \S+ (\S+)", components, re.M):
        for label, pattern in CLASSES:
            if re.match(pattern, master):
                counts[label][0] += 1
                counts[label][1] += sizes.get(master, 0.0)
                break
        else:
            raise SystemExit("no class for %s" % master)

    print("%-16s %8s %14s" % ("class", "cells", "area um2"))
    for label, _ in CLASSES:
        if counts[label][0]:
            print("%-16s %8d %14.1f" % (label, counts[label][0], counts[label][1]))
    cells = sum(count for label, (count, _) in counts.items() if label != "SRAM macros")
    area = sum(area for label, (_, area) in counts.items() if label != "SRAM macros")
    print("%-16s %8d %14.1f" % ("standard cells", cells, area))


if __name__ == "__main__":
    main()
