#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import re
import subprocess
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SIGNAL_TOP = "Metal5"
SUPPLY_TOP = "TopMetal1"

# wrapper: (column, band from the south, orientation)
MACRO_PLAN = {
    "RB0": ("west", 0, "MX"), "RB1": ("east", 0, "MX"),
    "RB2": ("west", 1, "R0"), "RB3": ("east", 1, "R0"),
    "T0": ("west", 2, "MX"), "T1": ("east", 2, "MX"),
    "B0": ("west", 3, "R0"), "B1": ("east", 3, "R0"),
}
DEF_ORIENT = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY",
              "E": "R270", "W": "R90", "FE": "MYR90", "FW": "MXR90"}
FILLER = re.compile(r"sg13g2_(fill|decap)_\d+$")
SCAN_TWINS = {"sg13g2_dfrbpq_1", "sg13g2_dfrbpq_2", "sg13g2_dfrbp_1", "sg13g2_dfrbp_2"}

# scan chains
CHAINS = 8
REC_CHAIN = 7
CHAIN_BALANCE = 0.05
CLOCK_GATE = "sg13g2_slgcp_1"
CHAIN_BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$")
CHAIN_INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_BUFFER = re.compile(r"sg13g2_(buf|inv)_\d+$")
# Synchronizer stages are the flops of the moco_sync and moco_reset_sync
# instances, which are all named u_*_sync in the RTL.
SYNCHRONIZER = re.compile(r"(^|\.)u_\w+_sync\.[^.]+$")


def read_settings(path):
    """The settings as Tcl leaves them, derived values included."""
    script = ("source {%s}\n"
              "foreach name [lsort [info globals]] {\n"
              "  if {![array exists $name]} { puts \"$name\\t[set $name]\" }\n"
              "}\n" % path)
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    settings = {}
    for line in output.splitlines():
        name, _, value = line.partition("\t")
        try:
            settings[name] = float(value)
        except ValueError:
            settings[name] = value
    return settings


def read_lef(paths):
    """Size, class and pin directions of every macro."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                pin = None
                masters[name] = {"class": None, "size": None, "pins": {}}
            elif name and words[0] == "PIN" and len(words) > 1:
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and words[0] == "CLASS" and masters[name]["class"] is None:
                masters[name]["class"] = words[1]
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def statements(text):
    """The DEF's statements of one section, each a list of words."""
    return [item.split() for item in text.split(";") if item.strip()]


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "blockages": [], "special": [], "nets": {},
              "rows": [], "routed_layers": set()}
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    units = design["units"]
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(float(value) / units for value in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (float(value) for value in row.groups())
        design["rows"].append((x / units, y / units, (x + count * step) / units))

    def section(name):
        match = re.search(r"^%s\b.*?;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return match.group(1) if match else None

    components = section("COMPONENTS")
    if components is not None:
        for words in statements(components):
            if words[0] != "-":
                continue
            name = words[1].replace("\\", "")
            item = {"master": words[2], "placed": False}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    item["placed"] = True
                    item["x"] = float(words[index + 2]) / units
                    item["y"] = float(words[index + 3]) / units
                    item["orient"] = words[index + 5]
            design["components"][name] = item

    pins = section("PINS")
    if pins is not None:
        for words in statements(pins):
            if words[0] != "-":
                continue
            item = {"layers": [], "rects": [], "placed": False, "special": "SPECIAL" in words,
                    "direction": None}
            for index, word in enumerate(words):
                if word == "DIRECTION":
                    item["direction"] = words[index + 1]
                elif word == "LAYER":
                    layer = words[index + 1]
                    rect = [float(words[index + k]) / units for k in (3, 4, 7, 8)]
                    item["layers"].append(layer)
                    item["rects"].append(rect)
                elif word in ("PLACED", "FIXED"):
                    item["placed"] = True
                    item["x"] = float(words[index + 2]) / units
                    item["y"] = float(words[index + 3]) / units
            design["pins"][words[1]] = item

    blockages = section("BLOCKAGES")
    if blockages is not None:
        for words in statements(blockages):
            kind = words[2] if words[1] == "LAYER" else "PLACEMENT"
            numbers = [float(word) / units for word in words if re.fullmatch(r"-?\d+", word)]
            design["blockages"].append((kind, numbers[-4:]))

    special = section("SPECIALNETS")
    if special is not None:
        for layer, width, rest in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)(.*?)(?=\bNEW\b|;)", special, re.S):
            points = []
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", rest):
                last = points[-1] if points else (0.0, 0.0)
                points.append((last[0] if x == "*" else float(x) / units,
                               last[1] if y == "*" else float(y) / units))
            design["special"].append((layer, float(width) / units, points))

    nets = section("NETS")
    if nets is not None:
        for words in statements(nets):
            if words[0] != "-":
                continue
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words))
            design["nets"][words[1].replace("\\", "")] = [
                (instance.replace("\\", ""), pin) for instance, pin in connections]
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED") and index + 1 < len(words):
                    design["routed_layers"].add(words[index + 1])
    return design


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def covers(box, other):
    return box[0] <= other[0] and box[1] <= other[1] and box[2] >= other[2] and box[3] >= other[3]


# GDS layers: TopMetal2, the layout boundaries (no material), the fill
# datatype, and the least margin of each layer's fill at the outline (um): the
# fill stage keeps 1.2 um on Metal1 to Metal5, Activ and GatPoly and 4.9 um on
# TopMetal1 (scripts/fill_gds.py)
GDS_TOPMETAL2 = 134
GDS_BOUNDARY_LAYERS = {189}
GDS_FILL_DATATYPE = 22
GDS_FILL_MARGIN = {1: 1.2, 5: 1.2, 8: 1.2, 10: 1.2, 30: 1.2, 50: 1.2, 67: 1.2, 126: 4.9}


def check_gds(report, path, die, keepout):
    """No shape in the keep-out or on TopMetal2, and fill inside its margins."""
    import klayout.db as db
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        for name in ("gds_keepout", "gds_topmetal2", "gds_fill_margin"):
            report.check(name, False, "cannot read %s: %s" % (path, error))
        return
    tops = layout.top_cells()
    if len(tops) != 1:
        for name in ("gds_keepout", "gds_topmetal2", "gds_fill_margin"):
            report.check(name, False, "%d top cells in %s" % (len(tops), path))
        return
    top = tops[0]
    dbu = layout.dbu
    box = db.Box(*(int(round(value / dbu)) for value in keepout))
    inside = []
    topmetal2 = 0
    fill_faults = []
    fill_count = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in GDS_BOUNDARY_LAYERS:
            continue
        # shapes that overlap the keep-out's inside; touching its edge is allowed
        it = db.RecursiveShapeIterator(layout, top, index, box, True)
        near = db.Region(it) & db.Region(box)
        if not near.is_empty():
            inside.append("%d/%d" % (info.layer, info.datatype))
        if info.layer == GDS_TOPMETAL2:
            topmetal2 += db.Region(db.RecursiveShapeIterator(layout, top, index)).count()
        if info.datatype == GDS_FILL_DATATYPE:
            fill = db.Region(db.RecursiveShapeIterator(layout, top, index))
            fill_count += fill.count()
            margin = GDS_FILL_MARGIN.get(info.layer)
            if margin is None:
                if not fill.is_empty():
                    fill_faults.append("fill on %d/%d, a layer with no fill margin" % (info.layer, info.datatype))
                continue
            allowed = db.Box(*(int(round(value / dbu)) for value in
                               (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)))
            outside = fill.not_inside(db.Region(allowed))
            if not outside.is_empty():
                first = outside.bbox()
                fill_faults.append("%d fill shapes on %d/%d within %.2f um of the outline, such as at (%.3f, %.3f)"
                                   % (outside.count(), info.layer, info.datatype, margin,
                                      first.left * dbu, first.bottom * dbu))
    report.check("gds_keepout", not inside,
                 "shapes in the keep-out on %s" % ", ".join(inside) if inside else
                 "no shape of %s in the keep-out %s" % (path, keepout))
    report.check("gds_topmetal2", topmetal2 == 0,
                 "%d shapes on TopMetal2 (%d/*)" % (topmetal2, GDS_TOPMETAL2))
    report.check("gds_fill_margin", fill_count > 0 and not fill_faults,
                 "; ".join(fill_faults) if fill_faults else
                 "%d fill shapes, each inside its layer's margin at the outline" % fill_count if fill_count
                 else "the GDS holds no fill (datatype %d)" % GDS_FILL_DATATYPE)


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, ok, detail):
        print("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail))
        if not ok:
            self.failed += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", help="the final, filled GDS: keep-out, TopMetal2 and fill margins")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    report = Report()
    die_lx, die_ly, die_ux, die_uy = design["die"]
    components = design["components"]

    def box_of(item):
        width, height = masters[item["master"]]["size"]
        if item["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (item["x"], item["y"], item["x"] + width, item["y"] + height)

    unknown = sorted({item["master"] for item in components.values()} - set(masters))
    report.check("masters", not unknown and components,
                 "%d instances, unknown masters: %s" % (len(components), unknown or "none"))
    if unknown or not components:
        return 1

    # outline
    expected = (0.0, 0.0, settings["die_width"], settings["die_height"])
    report.check("outline", design["die"] == expected,
                 "die %s, settings %s" % (design["die"], expected))
    frozen = str(settings.get("frozen_die", "")).split()
    if len(frozen) == 2:
        frozen_box = (0.0, 0.0, float(frozen[0]), float(frozen[1]))
        report.check("outline_frozen", design["die"] == frozen_box,
                     "die %s, frozen at RTL freeze %s" % (design["die"], frozen_box))
    else:
        report.check("outline_frozen", False, "the settings give no frozen outline (frozen_die)")

    # utilization
    if design["rows"]:
        core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
                max(row[2] for row in design["rows"]), max(row[1] for row in design["rows"]))
        core = core[:3] + (core[3] + masters_row_height(masters, components),)
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        # Fillers and decaps only close the rows after routing.
        cell_area = sum(masters[item["master"]]["size"][0] * masters[item["master"]]["size"][1]
                        for item in components.values() if not FILLER.match(item["master"]))
        utilization = 100.0 * cell_area / core_area
        low, high = (float(value) for value in str(settings["utilization_band"]).split())
        report.check("utilization", low <= utilization <= high,
                     "%.1f%% of the core (cells and macros, no fillers), band %.0f%% to %.0f%%"
                     % (utilization, low, high))
    else:
        report.check("utilization", False, "the DEF has no rows")

    # keep-out
    size = settings["keepout_size"]
    keepout = (die_ux - size, die_ly, die_ux, die_ly + size)
    inside = [name for name, item in components.items()
              if item["placed"] and overlaps(box_of(item), keepout)]
    report.check("keepout_cells", not inside,
                 "%d instances in the keep-out%s" % (len(inside), ", such as " + inside[0] if inside else ""))
    blocked = {kind for kind, rect in design["blockages"] if len(rect) == 4 and covers(rect, keepout)}
    missing = sorted(({"PLACEMENT"} | set(LAYERS[:LAYERS.index(SUPPLY_TOP) + 1])) - blocked)
    report.check("keepout_blockages", not missing,
                 "blockages missing over the keep-out: %s" % (missing or "none"))
    grid_inside = [layer for layer, width, points in design["special"]
                   if points and overlaps(segment_box(width, points), keepout)]
    report.check("keepout_grid", not grid_inside,
                 "%d supply wires in the keep-out" % len(grid_inside))

    if args.gds:
        check_gds(report, args.gds, design["die"], keepout)

    # macros
    macros = {name: item for name, item in components.items()
              if masters[item["master"]]["class"] == "BLOCK"}
    wrappers = {}
    for name, item in macros.items():
        match = re.match(r"(RB[0-3]|T[01]|B[01])[./]mem$", name)
        if match:
            wrappers[match.group(1)] = item
    report.check("macro_count", sorted(wrappers) == sorted(MACRO_PLAN) and len(macros) == 8,
                 "found %s" % sorted(macros))
    if sorted(wrappers) == sorted(MACRO_PLAN):
        columns = {"west": wrappers["RB0"]["x"], "east": wrappers["RB1"]["x"]}
        faults = []
        for wrapper, (column, band, orient) in sorted(MACRO_PLAN.items()):
            item = wrappers[wrapper]
            actual = DEF_ORIENT.get(item["orient"], item["orient"])
            if actual not in ("R0", "MX"):
                faults.append("%s in %s" % (wrapper, actual))
            elif actual != orient:
                faults.append("%s in %s, planned %s" % (wrapper, actual, orient))
            if abs(item["x"] - columns[column]) > 0.001:
                faults.append("%s out of the %s column" % (wrapper, column))
            box = box_of(item)
            if not covers((die_lx, die_ly, die_ux, die_uy), box):
                faults.append("%s outside the die" % wrapper)
        if columns["west"] + masters[wrappers["RB0"]["master"]]["size"][0] >= columns["east"]:
            faults.append("the west column does not lie west of the east column")
        for column in ("west", "east"):
            stack = [wrapper for wrapper, plan in sorted(MACRO_PLAN.items(), key=lambda entry: entry[1][1])
                     if plan[0] == column]
            for lower, upper in zip(stack, stack[1:]):
                if box_of(wrappers[lower])[3] > wrappers[upper]["y"]:
                    faults.append("%s does not lie below %s" % (lower, upper))
        report.check("macro_placement", not faults, "; ".join(faults) or
                     "R0 and MX only, each in its column and band")

        # channels
        row = masters_row_height(masters, components)
        warp = wrappers["RB2"]["y"] - box_of(wrappers["RB0"])[3]
        gap = wrappers["T0"]["y"] - box_of(wrappers["RB2"])[3]
        correlator = wrappers["B0"]["y"] - box_of(wrappers["T0"])[3]
        report.check("channels",
                     warp >= settings["warp_channel_height"] - row
                     and gap >= settings["blank_gap_height"] - row
                     and correlator >= settings["correlator_channel_height"] - row,
                     "warp %.1f um, gap %.1f um, correlator %.1f um" % (warp, gap, correlator))

        # pins
        west_region = (die_lx, columns["west"])
        warp_band = (box_of(wrappers["RB0"])[3], wrappers["RB2"]["y"])
        middle_third = (die_ly + (die_uy - die_ly) / 3, die_uy - (die_uy - die_ly) / 3)
        groups = [
            ("west", r"pix_.*|clk|rst_n|rec_clk|rec_rst_n", middle_third, "the middle third"),
            ("east", r"out_.*", warp_band, "the warp channel"),
            ("north", r"rec_(?!clk$|rst_n$).*", west_region, "the west region"),
            ("south", r"scan_.*|test_mode", west_region, "the west region"),
        ]
        signal_pins = {name: item for name, item in design["pins"].items() if not item["special"]}
        faults = []
        grouped = set()
        for edge, pattern, span, where in groups:
            for name, item in sorted(signal_pins.items()):
                if not re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", name)):
                    continue
                grouped.add(name)
                if not item["placed"]:
                    faults.append("%s is not placed" % name)
                    continue
                x, y = item["x"], item["y"]
                on_edge = {"west": abs(x - die_lx) < 1.0, "east": abs(x - die_ux) < 1.0,
                           "south": abs(y - die_ly) < 1.0, "north": abs(y - die_uy) < 1.0}[edge]
                along = y if edge in ("west", "east") else x
                if not on_edge:
                    faults.append("%s not on the %s edge" % (name, edge))
                elif not span[0] <= along <= span[1]:
                    faults.append("%s outside %s" % (name, where))
        stray = sorted(set(signal_pins) - grouped)
        faults += ["%s belongs to no edge" % name for name in stray]
        report.check("pins", not faults, "; ".join(faults[:6]) +
                     (" and %d more" % (len(faults) - 6) if len(faults) > 6 else "") or
                     "%d pins on their edges" % len(grouped))

    # layers
    signal_layers = str(settings["signal_layers"]).split("-")
    in_range = (len(signal_layers) == 2 and all(layer in LAYERS for layer in signal_layers)
                and LAYERS.index(signal_layers[1]) <= LAYERS.index(SIGNAL_TOP))
    report.check("routing_setting", in_range,
                 "signal layers %s, top allowed %s" % (settings["signal_layers"], SIGNAL_TOP))
    pin_layers = {layer for item in design["pins"].values() if not item["special"] for layer in item["layers"]}
    supply_pin_layers = {layer for item in design["pins"].values() if item["special"] for layer in item["layers"]}
    above = [layer for layer in pin_layers | design["routed_layers"]
             if layer in LAYERS and LAYERS.index(layer) > LAYERS.index(SIGNAL_TOP)]
    report.check("signal_layers", not above,
                 "signal pins on %s, routes on %s" % (sorted(pin_layers), sorted(design["routed_layers"]) or "none"))
    supply_layers = {layer for layer, _, _ in design["special"]} | supply_pin_layers
    top_metal2 = [layer for layer in supply_layers | pin_layers | design["routed_layers"] if layer == "TopMetal2"]
    report.check("supply_layers", not top_metal2 and supply_pin_layers == {SUPPLY_TOP},
                 "grid on %s, supply pins on %s" % (sorted(supply_layers), sorted(supply_pin_layers)))

    # scan
    plain = [name for name, item in components.items() if item["master"] in SCAN_TWINS]
    scan_flops = {name for name, item in components.items() if re.match(r"sg13g2_sdf", item["master"])}
    report.check("scan_flops", not plain and scan_flops,
                 "%d scan flops, %d plain%s" % (len(scan_flops), len(plain),
                                                ", such as " + plain[0] if plain else ""))
    if design["nets"]:
        reached = trace_enable(design["nets"], components)
        unreached = sorted(scan_flops - reached)
        report.check("scan_enable", not unreached,
                     "%d of %d scan flops take SCE from scan_en through buffers%s"
                     % (len(scan_flops & reached), len(scan_flops),
                        ", not " + unreached[0] if unreached else ""))
    else:
        report.check("scan_enable", False, "the DEF has no nets")
    check_chains(report, design, masters, scan_flops)

    print("%d checks failed" % report.failed if report.failed else "all checks passed")
    return 1 if report.failed else 0


def masters_row_height(masters, components):
    heights = {masters[item["master"]]["size"][1] for item in components.values()
               if masters[item["master"]]["class"] == "CORE"}
    return min(heights) if heights else 0.0


def segment_box(width, points):
    """The box of a supply wire or via from its width and points."""
    half = width / 2
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half)


def trace_enable(nets, components):
    """Scan flops whose SCE pin is reached from the port scan_en through buffers
    and inverters, with an even number of inversions."""
    by_pin = {}
    for net, connections in nets.items():
        for connection in connections:
            by_pin[connection] = net
    reached = set()
    pending = [(net, 0) for net, connections in nets.items() if ("PIN", "scan_en") in connections]
    seen = set(pending)
    while pending:
        net, inverted = pending.pop()
        for instance, pin in nets[net]:
            master = components.get(instance, {}).get("master", "")
            if pin == "SCE" and master.startswith("sg13g2_sdf") and not inverted:
                reached.add(instance)
            elif pin == "A" and re.match(r"sg13g2_(buf|inv)_\d+$", master):
                out = by_pin.get((instance, "X" if "_buf_" in master else "Y"))
                step = (out, inverted ^ ("_inv_" in master))
                if out and step not in seen:
                    seen.add(step)
                    pending.append(step)
    return reached


def drivers(design, masters):
    """The driving pin of every net: an input port or an instance's output."""
    driven = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    driven[net] = (instance, pin)
                continue
            master = design["components"].get(instance, {}).get("master")
            if masters.get(master, {}).get("pins", {}).get(pin) == "OUTPUT":
                driven[net] = (instance, pin)
    return driven


def clock_port(net, by_pin, driven, components, cache):
    """The input port behind a clock net, through clock gates, buffers and
    inverters, or None where another cell drives it."""
    path = []
    port = None
    while net is not None and net not in cache:
        path.append(net)
        instance, pin = driven.get(net, (None, None))
        master = components.get(instance, {}).get("master", "")
        if instance == "PIN":
            port = pin
            break
        if master == CLOCK_GATE and pin == "GCLK":
            net = by_pin.get((instance, "CLK"))
        elif CLOCK_BUFFER.match(master):
            net = by_pin.get((instance, "A"))
        else:
            break
    if net in cache:
        port = cache[net]
    for step in path:
        cache[step] = port
    return port


def trace_chains(design, scan_flops, by_pin):
    """Every chain from its scan_in port along SCD and Q, through buffers and
    inverter pairs, to the scan_out port that it reaches."""
    nets = design["nets"]
    components = design["components"]

    def successors(net):
        """Scan flops whose SCD pin and scan_out ports that the net reaches
        through buffers and pairs of inverters, and pins reached inverted."""
        flops, ports, inverted = [], [], []
        pending, seen = [(net, False)], {(net, False)}
        while pending:
            current, odd = pending.pop()
            for instance, pin in nets.get(current, []):
                master = components.get(instance, {}).get("master", "")
                if instance == "PIN" and pin.startswith("scan_out["):
                    (inverted if odd else ports).append(pin)
                elif pin == "SCD" and instance in scan_flops:
                    (inverted if odd else flops).append(instance)
                elif pin == "A" and (CHAIN_BUFFER.match(master) or CHAIN_INVERTER.match(master)):
                    step = (by_pin.get((instance, "Y" if CHAIN_INVERTER.match(master) else "X")),
                            odd ^ bool(CHAIN_INVERTER.match(master)))
                    if step[0] and step not in seen:
                        seen.add(step)
                        pending.append(step)
        return flops, ports, inverted

    chains = []
    placed = {}
    for index in range(CHAINS):
        chain = {"index": index, "flops": [], "end": None, "fault": None}
        chains.append(chain)
        net = by_pin.get(("PIN", "scan_in[%d]" % index))
        if net is None:
            chain["fault"] = "scan_in[%d] drives nothing" % index
            continue
        while True:
            flops, ports, inverted = successors(net)
            last = chain["flops"][-1] if chain["flops"] else "scan_in[%d]" % index
            if inverted:
                chain["fault"] = "%s reaches %s inverted" % (last, inverted[0])
                break
            if len(flops) + len(ports) != 1:
                chain["fault"] = "%s reaches %s" % (last, "no SCD pin or scan_out" if not flops + ports
                                                    else ", ".join(sorted(flops + ports)[:3]))
                break
            if ports:
                chain["end"] = ports[0]
                break
            flop = flops[0]
            if flop in placed:
                chain["fault"] = "%s leads back to %s of chain %d" % (last, flop, placed[flop])
                break
            placed[flop] = index
            chain["flops"].append(flop)
            net = by_pin.get((flop, "Q"))
        if chain["end"] and chain["end"] != "scan_out[%d]" % index:
            chain["fault"] = "ends on %s" % chain["end"]
    return chains, placed


def check_chains(report, design, masters, scan_flops):
    if not design["nets"]:
        for name in ("scan_chains", "scan_coverage", "scan_balance", "scan_clocks", "scan_ends"):
            report.check(name, False, "the DEF has no nets")
        return
    by_pin = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            by_pin[connection] = net
    chains, placed = trace_chains(design, scan_flops, by_pin)
    complete = [chain for chain in chains if chain["fault"] is None]
    lengths = ", ".join(str(len(chain["flops"])) for chain in complete)
    report.check("scan_chains", len(complete) == CHAINS,
                 "; ".join("chain %d: %s" % (chain["index"], chain["fault"]) for chain in chains
                           if chain["fault"])
                 or "%d chains from scan_in[i] to scan_out[i], of %s flops" % (CHAINS, lengths))

    unplaced = sorted(scan_flops - set(placed))
    report.check("scan_coverage", scan_flops and not unplaced,
                 "%d of %d scan flops on one chain each%s"
                 % (len(placed), len(scan_flops), ", not " + unplaced[0] if unplaced else ""))

    clk_chains = [chain for chain in complete if chain["index"] != REC_CHAIN]
    if len(clk_chains) == REC_CHAIN:
        shortest = min(len(chain["flops"]) for chain in clk_chains)
        longest = max(len(chain["flops"]) for chain in clk_chains)
        report.check("scan_balance", longest <= shortest * (1 + CHAIN_BALANCE),
                     "chains 0 to %d hold %d to %d flops, limit %.0f%% apart"
                     % (REC_CHAIN - 1, shortest, longest, 100 * CHAIN_BALANCE))
    else:
        report.check("scan_balance", False, "only %d of chains 0 to %d traced" % (len(clk_chains), REC_CHAIN - 1))

    driven = drivers(design, masters)
    cache = {}
    faults = []
    for chain in chains:
        wanted = "rec_clk" if chain["index"] == REC_CHAIN else "clk"
        strays = [flop for flop in chain["flops"]
                  if clock_port(by_pin.get((flop, "CLK")), by_pin, driven, design["components"], cache) != wanted]
        if strays:
            faults.append("chain %d: %d not on %s, such as %s"
                          % (chain["index"], len(strays), wanted, strays[0]))
    if not placed:
        faults.append("no chain traced")
    report.check("scan_clocks", not faults, "; ".join(faults) or
                 "chains 0 to %d on clk and chain %d on rec_clk, traced through clock gates and buffers"
                 % (REC_CHAIN - 1, REC_CHAIN))

    faults = []
    for chain in chains:
        ends = [("starts", chain["flops"][:1]), ("ends", chain["flops"][-1:] if chain["end"] else [])]
        faults += ["chain %d %s on %s" % (chain["index"], word, flop)
                   for word, flops in ends for flop in flops if SYNCHRONIZER.search(flop)]
    if not placed:
        faults.append("no chain traced")
    report.check("scan_ends", not faults, "; ".join(faults) or
                 "no chain starts or ends on a synchronizer stage (instances named u_*_sync)")


if __name__ == "__main__":
    sys.exit(main())
