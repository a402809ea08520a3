#!/usr/bin/env python3
"""Adds the kit's fill to a streamed GDS, in its top cell, as plain boxes."""

import argparse
import multiprocessing
import re
import subprocess
import sys
import time

import klayout.db as db

# Per layer: GDS layer, whether the SRAMs block it, space to drawn metal or
# to cell outlines, margin at the outline and the keep-out, first-pass
# spacing and routing direction (um). Sizes and spacings are derived from
# the kit's filler rules in the specification, section "Release 1.3: fill
# and density". Metal2 and Metal3 take the kit's minimum space to drawn
# metal and a denser first pass, since they need the most fill.
H, V = "h", "v"
RULES = {
    "Metal1": {"gds": 8, "kind": "metal", "sram": True, "space": 0.6, "margin": 1.2, "open": 1.5, "dir": H},
    "Metal2": {"gds": 10, "kind": "metal", "sram": True, "space": 0.42, "margin": 1.2, "open": 0.8, "gap": 0.42, "dir": H},
    "Metal3": {"gds": 30, "kind": "metal", "sram": True, "space": 0.42, "margin": 1.2, "open": 0.8, "gap": 0.42, "dir": V},
    "Metal4": {"gds": 50, "kind": "metal", "sram": True, "space": 0.6, "margin": 1.2, "open": 1.5, "dir": H},
    "Metal5": {"gds": 67, "kind": "metal", "sram": False, "space": 0.6, "margin": 1.2, "open": 1.5, "dir": V},
    "TopMetal1": {"gds": 126, "kind": "metal", "sram": False, "space": 3.0, "margin": 4.9,
                  "passes": [(10.0, 5.0, 3.0), (5.0, 10.0, 3.0), (5.0, 5.0, 3.0)]},
    "Activ": {"gds": 1, "kind": "device", "sram": True, "space": 1.2, "margin": 1.2,
              "passes": [(3.4, 3.4, 1.6)]},
    "GatPoly": {"gds": 5, "kind": "device", "sram": True, "space": 1.2, "margin": 1.2,
                "passes": [(4.2, 1.4, 1.1)]},
}
# passes of the lower metals as (width, height, space), for a layer routed
# east-west; turned for north-south
METAL_PASSES = [(5.0, 5.0, 1.5), (5.0, 2.0, 0.6), (5.0, 1.0, 0.6), (2.0, 1.0, 0.6)]
GATPOLY_TO_ACTIV_FILL = 1.1
# Clock wires drive most of the block's switched capacitance, so fill keeps
# clear of them: 2 um beside a clock wire on its own layer, and none over or
# under it on the next layers within 1 um.
CLOCK_SPACE_SAME = 2.0
CLOCK_SPACE_NEXT = 1.0
CLOCK_HALF_WIDTH = 0.2
METAL_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
FILLER_DATATYPE = 22
DRAWN_DATATYPES = (0, 2)  # drawing and pin
TOPMETAL2 = 134
SRAM = re.compile(r"^RM_IHPSG13_1P_\d+x\d+_")
CELL = re.compile(r"^(sg13g2_|RM_IHPSG13_1P_\d+x\d+_)")
STRIP_WIDTH = 100.0
FILL_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "Activ", "GatPoly"]

# set in the parent before the workers fork
STATE = {}


def passes_of(name):
    rule = RULES[name]
    if "passes" in rule:
        return rule["passes"]
    passes = [(5.0, 5.0, rule["open"])] + [(width, height, rule.get("gap", space))
                                          for width, height, space in METAL_PASSES[1:]]
    if rule["dir"] == H:
        return passes
    return [(height, width, space) for width, height, space in passes]


def read_keepout(settings_path):
    script = "source {%s}\nputs $keepout_size" % settings_path
    out = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    return float(out.split()[-1])


def to_dbu(value):
    return int(round(value / STATE["layout"].dbu))


def drawn_near(gds_layer, box, skip_cells):
    """The drawn shapes of a layer that touch a box, flat, without the cells named."""
    layout, top = STATE["layout"], STATE["top"]
    region = db.Region()
    for datatype in DRAWN_DATATYPES:
        index = layout.find_layer(gds_layer, datatype)
        if index is None:
            continue
        it = db.RecursiveShapeIterator(layout, top, index, box)
        if skip_cells:
            it.unselect_cells(list(skip_cells))
        region.insert(it)
    return region


def snap(value):
    """A length in database units on the kit's 5 nm grid."""
    step = to_dbu(0.005)
    return (value // step) * step


def clock_wires(def_path):
    """Boxes of the routed wires of every clock net in a DEF, by layer (DEF units)."""
    wires = {}
    units = 1000
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    statement = []
    in_nets = False
    for line in open(def_path):
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[:1] == ["NETS"]:
            in_nets = True
        elif words[:2] == ["END", "NETS"]:
            in_nets = False
        elif in_nets:
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if "+ USE CLOCK" not in text or "+ ROUTED" not in text:
                continue
            for segment in re.split(r"\+ ROUTED|\bNEW\b", text.split("+ ROUTED", 1)[1]):
                parts = segment.split()
                if not parts or parts[0] not in METAL_ORDER or "RECT" in parts:
                    continue
                last = None
                corners = []
                for x, y in point.findall(segment):
                    x = int(x) if x != "*" else last[0]
                    y = int(y) if y != "*" else last[1]
                    last = (x, y)
                    corners.append(last)
                for start, end in zip(corners, corners[1:]):
                    wires.setdefault(parts[0], []).append((start, end))
    return wires, units


def grid(first, last, start, size, pitch):
    """Positions start + k * pitch of boxes of this size inside [first, last]."""
    k = max(0, -(-(first - start) // pitch))
    position = start + k * pitch
    while position + size <= last:
        yield position
        position += pitch


def fill_strip(job):
    """Fill boxes of one layer (and, for Activ, GatPoly) in one strip.

    A box keeps half its pass's spacing from the strip's edges, so that the
    boxes of two strips keep the whole of it and the result does not depend
    on how many strips run at once.
    """
    name, x0, x1 = job
    layout, top = STATE["layout"], STATE["top"]
    die, keepout = STATE["die"], STATE["keepout"]
    names = [name, "GatPoly"] if name == "Activ" else [name]
    results = {}
    for layer in names:
        rule = RULES[layer]
        margin, space = to_dbu(rule["margin"]), to_dbu(rule["space"])
        area = die.enlarged(-margin, -margin)
        window = db.Box(x0, die.bottom, x1, die.top)
        reach = window.enlarged(space + to_dbu(10.0), 0)
        blocked = db.Region(reach) - db.Region(area)
        blocked += db.Region(keepout.enlarged(margin, margin))
        if rule["kind"] == "metal":
            skip = STATE["sram_cells"] if rule["sram"] else ()
            blocked += drawn_near(rule["gds"], reach, skip).sized(space)
            clocks = STATE["clocks"]
            if layer in clocks:
                blocked += (clocks[layer] & db.Region(reach)).sized(to_dbu(CLOCK_SPACE_SAME))
            index = METAL_ORDER.index(layer)
            for other in METAL_ORDER[max(index - 1, 0):index] + METAL_ORDER[index + 1:index + 2]:
                if other in clocks:
                    blocked += (clocks[other] & db.Region(reach)).sized(to_dbu(CLOCK_SPACE_NEXT))
            if rule["sram"]:
                blocked += STATE["srams"].sized(space)
        else:
            blocked += (STATE["cells"] & db.Region(reach)).sized(space)
        if layer == "GatPoly":
            blocked += results["Activ"].sized(to_dbu(GATPOLY_TO_ACTIV_FILL))
        blocked.merge()
        placed = db.Region()
        for width, height, gap in passes_of(layer):
            w, h, s = to_dbu(width), to_dbu(height), to_dbu(gap)
            # each pass on its grid, then on the grid moved by half a pitch
            for phase in (0, 1):
                dx, dy = phase * snap((w + s) // 2), phase * snap((h + s) // 2)
                taken = (blocked + placed.sized(s)).merged()
                candidates = db.Region()
                # half the spacing from the strip's edges
                for x in grid(x0 + (s + 1) // 2, x1 - (s + 1) // 2, area.left + dx, w, w + s):
                    for y in grid(area.bottom, area.top, area.bottom + dy, h, h + s):
                        candidates.insert(db.Box(x, y, x + w, y + h))
                placed += candidates.not_interacting(taken)
        results[layer] = placed
    return {layer: sorted((b.left, b.bottom, b.right, b.top) for b in (p.bbox() for p in region.each()))
            for layer, region in results.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True, help="streamed GDS, without fill")
    parser.add_argument("--top", required=True)
    parser.add_argument("--settings", required=True, help="the flow's settings (keep-out size)")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF of the GDS (clock wires)")
    parser.add_argument("--layers", nargs="*", default=[name for name in FILL_ORDER if name != "GatPoly"],
                        help="layers to fill (Activ brings GatPoly)")
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--report", required=True, help="fill by layer, as text")
    parser.add_argument("--shapes", help="fill boxes as text, for the capacitance bound")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    started = time.time()
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit("fill_gds: no cell %s in %s" % (args.top, args.gds))
    for info in layout.layer_infos():
        if info.layer == TOPMETAL2 and not db.Region(
                db.RecursiveShapeIterator(layout, top, layout.find_layer(info))).is_empty():
            sys.exit("fill_gds: the streamed GDS draws TopMetal2 (%s)" % info)
        if info.datatype == FILLER_DATATYPE and not top.shapes(layout.find_layer(info)).is_empty():
            sys.exit("fill_gds: the streamed GDS already holds fill (%s)" % info)

    die = top.bbox()
    STATE.update(layout=layout, top=top, die=die)
    keepout_size = to_dbu(read_keepout(args.settings))
    STATE["keepout"] = db.Box(die.right - keepout_size, die.bottom, die.right, die.bottom + keepout_size)
    srams = [inst for inst in top.each_inst() if SRAM.match(inst.cell.name)]
    if len(srams) != 8:
        sys.exit("fill_gds: found %d SRAMs, expected 8" % len(srams))
    STATE["srams"] = db.Region([inst.bbox() for inst in srams])
    STATE["sram_cells"] = {inst.cell.cell_index() for inst in srams}
    STATE["cells"] = db.Region([inst.bbox() for inst in top.each_inst() if CELL.match(inst.cell.name)]).merged()

    wires, units = clock_wires(args.def_file)
    if not wires:
        sys.exit("fill_gds: no routed clock net in %s" % args.def_file)
    half = to_dbu(CLOCK_HALF_WIDTH)
    scale = 1.0 / (units * layout.dbu)
    STATE["clocks"] = {}
    for layer, segments in wires.items():
        region = db.Region()
        for (x1, y1), (x2, y2) in segments:
            box = db.Box(int(round(min(x1, x2) * scale)), int(round(min(y1, y2) * scale)),
                         int(round(max(x1, x2) * scale)), int(round(max(y1, y2) * scale)))
            region.insert(box.enlarged(half, half))
        STATE["clocks"][layer] = region.merged()
    print("fill_gds: clock wires %s" % ", ".join("%s %d" % (layer, len(segments))
                                                for layer, segments in sorted(wires.items())), flush=True)

    strip = to_dbu(STRIP_WIDTH)
    edges = list(range(die.left, die.right, strip)) + [die.right]
    jobs = [(name, x0, x1) for name in args.layers for x0, x1 in zip(edges, edges[1:])]
    with multiprocessing.get_context("fork").Pool(args.workers) as pool:
        strips = pool.map(fill_strip, jobs, chunksize=1)

    boxes = {}
    for result in strips:
        for layer, found in result.items():
            boxes.setdefault(layer, []).extend(found)
    dbu = layout.dbu
    die_um2 = die.area() * dbu ** 2
    report = ["# fill added by scripts/fill_gds.py to %s" % args.gds,
              "# layer boxes fill_um2 fill_pct_of_die"]
    shapes_out = open(args.shapes, "w") if args.shapes else None
    for layer in FILL_ORDER:
        if layer not in boxes:
            continue
        index = layout.layer(RULES[layer]["gds"], FILLER_DATATYPE)
        shapes = top.shapes(index)
        area = 0
        for x1, y1, x2, y2 in boxes[layer]:
            shapes.insert(db.Box(x1, y1, x2, y2))
            area += (x2 - x1) * (y2 - y1)
            if shapes_out:
                shapes_out.write("%s %.3f %.3f %.3f %.3f\n" % (layer, x1 * dbu, y1 * dbu, x2 * dbu, y2 * dbu))
        report.append("%s %d %.0f %.2f" % (layer, len(boxes[layer]), area * dbu ** 2, 100.0 * area * dbu ** 2 / die_um2))
    if shapes_out:
        shapes_out.close()
    layout.write(args.output)
    report.append("# %d strips of %.0f um, %.0f s" % (len(edges) - 1, STRIP_WIDTH, time.time() - started))
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    sys.exit(main())
