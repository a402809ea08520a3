"""Count the items of a KLayout antenna report and fail on any.

The report must hold the deck's categories for the gate poly, the contacts and
every metal and via from Metal1 to TopMetal2, or the run is taken as broken.
"""

import argparse
import sys
import xml.etree.ElementTree as ET
from collections import Counter

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
REQUIRED = ["Ant.a", "Ant.c"] + ["Ant.b_" + layer for layer in LAYERS]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="the .lyrdb that the deck wrote")
    args = parser.parse_args()
    try:
        root = ET.parse(args.report).getroot()
    except (OSError, ET.ParseError) as error:
        sys.exit("antenna_report: cannot read %s: %s" % (args.report, error))
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        sys.exit("antenna_report: %s has no categories or no items section" % args.report)
    names = {category.findtext("name") for category in categories.iter("category")}
    missing = [name for name in REQUIRED if name not in names]
    if missing:
        sys.exit("antenna_report: rules missing from the report: %s" % ", ".join(missing))
    counts = Counter()
    for item in items.iter("item"):
        counts[(item.findtext("category") or "?").strip("'")] += 1
    total = sum(counts.values())
    for name in sorted(counts):
        print("antenna_report: %s %d" % (name, counts[name]))
    print("antenna_report: %d rules read, %d violations" % (len(names), total))
    sys.exit(1 if total else 0)


if __name__ == "__main__":
    main()
