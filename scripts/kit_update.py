#!/usr/bin/env python3
"""Writes the foundry's late kit update as a copy of the installed kit's files."""

import argparse
import os
import re
import sys

LIBERTY_CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")


class KitError(Exception):
    pass


def scaled(value, factor):
    return "%.8g" % (float(value) * factor)


def same(a, b):
    return abs(a - b) <= 1e-6 * max(abs(a), abs(b), 1e-30)


# technology LEF

def lef_layers(lines):
    """Layer blocks of a LEF: name, type, first and last line index."""
    layers = []
    current = None
    for index, line in enumerate(lines):
        words = line.split()
        if current is None:
            if len(words) == 2 and words[0] == "LAYER":
                current = {"name": words[1], "type": None, "start": index}
        elif words[:1] == ["TYPE"] and current["type"] is None:
            current["type"] = words[1].rstrip(";")
        elif words == ["END", current["name"]]:
            current["end"] = index
            layers.append(current)
            current = None
    return layers


CAPACITANCE_LINE = re.compile(r"^(\s*(?:CAPACITANCE\s+CPERSQDIST|EDGECAPACITANCE)\s+)(\S+)(\s*;.*)$")


def update_tech_lef(lines, layers, factor):
    """Scales both capacitance values of each named layer; returns the changed lines."""
    blocks = {layer["name"]: layer for layer in lef_layers(lines)}
    changes = []
    for name in layers:
        if name not in blocks:
            raise KitError("technology LEF has no layer %s" % name)
        block = blocks[name]
        found = {}
        for index in range(block["start"], block["end"]):
            match = CAPACITANCE_LINE.match(lines[index].rstrip("\n"))
            if not match:
                continue
            key = match.group(1).split()[0]
            if key in found:
                raise KitError("layer %s has two %s lines" % (name, key))
            found[key] = index
            lines[index] = match.group(1) + scaled(match.group(2), factor) + match.group(3) + "\n"
            changes.append((name, key, float(match.group(2)), index))
        for key in ("CAPACITANCE", "EDGECAPACITANCE"):
            if key not in found:
                raise KitError("layer %s has no %s line" % (name, key))
    return changes


def routing_layers(lines):
    return [layer["name"] for layer in lef_layers(lines) if layer["type"] == "ROUTING"]


# extraction rules

HEADER = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\b")
DIST = re.compile(r"^DIST count (\d+) width (\S+)")


def read_rules(lines):
    """Rows of every DIST table, with the metal and the kind of the table above it."""
    tables = []
    metal = kind = None
    table = None
    for index, line in enumerate(lines):
        text = line.strip()
        header = HEADER.match(text)
        if header:
            metal, kind = int(header.group(1)), header.group(2)
            continue
        dist = DIST.match(text)
        if dist:
            if metal is None:
                raise KitError("rules line %d: a table outside any metal section" % (index + 1))
            table = {"metal": metal, "kind": kind, "count": int(dist.group(1)), "rows": [], "line": index + 1}
            continue
        if text == "END DIST":
            if table is None:
                raise KitError("rules line %d: END DIST without a table" % (index + 1))
            if len(table["rows"]) != table["count"]:
                raise KitError("rules line %d: table of Metal %d %s holds %d rows, its header says %d" % (
                    table["line"], table["metal"], table["kind"], len(table["rows"]), table["count"]))
            tables.append(table)
            table = None
            continue
        if table is not None:
            columns = text.split()
            if len(columns) != 4:
                raise KitError("rules line %d: %d columns, not 4" % (index + 1, len(columns)))
            try:
                values = [float(column) for column in columns]
            except ValueError:
                raise KitError("rules line %d: not a row of numbers" % (index + 1))
            table["rows"].append((index, values))
    if table is not None:
        raise KitError("rules end inside a table of Metal %d" % table["metal"])
    return tables


def update_rules(lines, metals, factor):
    """Scales the coupling and to-ground columns of every capacitance table of
    the given metals. RESOVER tables hold resistance against two spacings and
    stay as they are, as does the resistance column of every table."""
    tables = read_rules(lines)
    counts = {metal: {"tables": 0, "rows": 0} for metal in metals}
    for table in tables:
        if table["metal"] not in metals or table["kind"] == "RESOVER":
            continue
        counts[table["metal"]]["tables"] += 1
        for index, values in table["rows"]:
            columns = lines[index].split()
            columns[1] = scaled(values[1], factor)
            columns[2] = scaled(values[2], factor)
            lines[index] = " ".join(columns) + "\n"
            counts[table["metal"]]["rows"] += 1
    for metal, count in counts.items():
        if count["rows"] == 0:
            raise KitError("rules hold no capacitance row of Metal %d" % metal)
    return counts


def check_rules(before, after, metals, factor):
    old, new = read_rules(before), read_rules(after)
    if len(old) != len(new):
        raise KitError("updated rules hold %d tables, the kit's %d" % (len(new), len(old)))
    for table_old, table_new in zip(old, new):
        change = table_old["metal"] in metals and table_old["kind"] != "RESOVER"
        for (_, values_old), (_, values_new) in zip(table_old["rows"], table_new["rows"]):
            expected = [values_old[0], values_old[1] * factor if change else values_old[1],
                        values_old[2] * factor if change else values_old[2], values_old[3]]
            if not all(same(a, b) for a, b in zip(expected, values_new)):
                raise KitError("rules table of Metal %d %s at line %d: %s, not %s" % (
                    table_old["metal"], table_old["kind"], table_old["line"], values_new, expected))


# flow's wire estimates

LAYER_RC = re.compile(r"^(set_layer_rc -layer (\S+) .*-capacitance )(\S+)(.*)$")
WIRE_RC = re.compile(r"^(set_wire_rc -(signal|clock) .*-capacitance )(\S+)(.*)$")


def update_wire_estimates(lines, layers, factor):
    """Scales the layers' capacitance, and the signal and clock averages, which
    are taken over these layers (Metal1's is nil)."""
    changed = []
    for index, line in enumerate(lines):
        match = LAYER_RC.match(line.rstrip("\n"))
        if match and match.group(2) in layers:
            name = match.group(2)
        else:
            match = WIRE_RC.match(line.rstrip("\n"))
            name = match.group(2) if match else None
        if name is None:
            continue
        lines[index] = match.group(1) + scaled(match.group(3), factor) + match.group(4) + "\n"
        changed.append(name)
    missing = [name for name in list(layers) + ["signal", "clock"] if changed.count(name) != 1]
    if missing:
        raise KitError("wire estimates: not exactly one value for %s" % ", ".join(missing))
    return changed


# banned cells

def remove_macros(lines, cells):
    kept = []
    found = dict.fromkeys(cells, 0)
    removing = None
    for line in lines:
        words = line.split()
        if removing is None and len(words) == 2 and words[0] == "MACRO" and words[1] in found:
            removing = words[1]
            found[removing] += 1
            continue
        if removing is not None:
            if words == ["END", removing]:
                removing = None
            continue
        kept.append(line)
    if removing is not None:
        raise KitError("cell LEF ends inside MACRO %s" % removing)
    for cell, count in found.items():
        if count != 1:
            raise KitError("cell LEF holds MACRO %s %d times" % (cell, count))
    return kept


def liberty_cells(lines):
    """First and last line of each cell group."""
    cells = {}
    depth = 0
    current = None
    for index, line in enumerate(lines):
        match = re.match(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", line)
        if match and depth == 1:
            current = (match.group(1), index, depth)
        depth += line.count("{") - line.count("}")
        if current and depth == current[2]:
            cells.setdefault(current[0], []).append((current[1], index))
            current = None
    return cells


def mark_dont_use(lines, cells, path):
    """Sets dont_use on each cell; returns how many were marked already."""
    groups = liberty_cells(lines)
    already = 0
    inserts = []
    for cell in cells:
        if len(groups.get(cell, [])) != 1:
            raise KitError("%s holds cell %s %d times" % (path, cell, len(groups.get(cell, []))))
        start, end = groups[cell][0]
        attribute = [index for index in range(start + 1, end)
                     if re.match(r"^\s*dont_use\s*:", lines[index])]
        if attribute:
            lines[attribute[0]] = re.sub(r":\s*\w+", ": true", lines[attribute[0]], count=1)
            already += 1
        else:
            inserts.append(start)
    for start in sorted(inserts, reverse=True):
        indent = re.match(r"^(\s*)", lines[start]).group(1)
        lines.insert(start + 1, indent + "  dont_use : true ;\n")
    return already


def check_dont_use(lines, cells, path):
    groups = liberty_cells(lines)
    for cell in cells:
        start, end = groups[cell][0]
        depth = 0
        marked = False
        for index in range(start, end):
            if depth == 1 and re.match(r"^\s*dont_use\s*:\s*true\s*;", lines[index]):
                marked = True
            depth += lines[index].count("{") - lines[index].count("}")
        if not marked:
            raise KitError("%s: cell %s is not marked dont_use" % (path, cell))


# files

def read(path):
    if not os.path.isfile(path):
        raise KitError("no file %s" % path)
    with open(path) as source:
        return source.readlines()


def write(path, lines):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as output:
        output.writelines(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True, help="installed kit's platform folder")
    parser.add_argument("--out", required=True, help="folder for the updated copy")
    parser.add_argument("--factor", type=float, required=True, help="capacitance scale")
    parser.add_argument("--layers", nargs="+", required=True, help="routing layers whose capacitance scales")
    parser.add_argument("--ban", nargs="+", required=True, help="cells the update bans")
    parser.add_argument("--tech-lef", help="technology LEF in place of the kit's")
    args = parser.parse_args()

    platform = args.platform
    sources = {
        "tech_lef": args.tech_lef or os.path.join(platform, "lef", "sg13g2_tech.lef"),
        "cell_lef": os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
        "rules": os.path.join(platform, "IHP_rcx_patterns.rules"),
        "wire_estimates": os.path.join(platform, "setRC.tcl"),
    }
    report = []
    try:
        # technology LEF
        tech = read(sources["tech_lef"])
        tech_new = list(tech)
        changes = update_tech_lef(tech_new, args.layers, args.factor)
        for layer in args.layers:
            count = sum(1 for change in changes if change[0] == layer)
            report.append("tech_lef %s %d lines" % (layer, count))
        differing = [index for index, (a, b) in enumerate(zip(tech, tech_new)) if a != b]
        if len(tech) != len(tech_new) or len(differing) != 2 * len(args.layers):
            raise KitError("technology LEF: %d lines changed, expected %d" % (len(differing), 2 * len(args.layers)))

        # rules, whose metals are numbered as the LEF's routing layers
        routing = routing_layers(tech)
        rules = read(sources["rules"])
        count_line = [line for line in rules if line.startswith("LayerCount")]
        if not count_line or int(count_line[0].split()[1]) != len(routing):
            raise KitError("rules' LayerCount does not match the %d routing layers of the LEF" % len(routing))
        metals = [routing.index(layer) + 1 for layer in args.layers]
        rules_new = list(rules)
        counts = update_rules(rules_new, metals, args.factor)
        check_rules(rules, rules_new, metals, args.factor)
        for layer, metal in zip(args.layers, metals):
            report.append("rules %s (Metal %d) %d tables %d rows" % (
                layer, metal, counts[metal]["tables"], counts[metal]["rows"]))

        # wire estimates
        estimates = read(sources["wire_estimates"])
        estimates_new = list(estimates)
        changed = update_wire_estimates(estimates_new, args.layers, args.factor)
        report.append("wire_estimates %d lines (%s)" % (len(changed), " ".join(changed)))

        # banned cells
        cells = read(sources["cell_lef"])
        cells_new = remove_macros(cells, args.ban)
        macros_before = sum(1 for line in cells if line.startswith("MACRO "))
        macros_after = sum(1 for line in cells_new if line.startswith("MACRO "))
        if macros_before - macros_after != len(args.ban):
            raise KitError("cell LEF lost %d macros, expected %d" % (macros_before - macros_after, len(args.ban)))
        report.append("cell_lef %d macros removed: %s" % (len(args.ban), " ".join(args.ban)))
        libraries = {}
        for corner in LIBERTY_CORNERS:
            name = "sg13g2_stdcell_%s.lib" % corner
            path = os.path.join(platform, "lib", name)
            library = read(path)
            already = mark_dont_use(library, args.ban, path)
            check_dont_use(library, args.ban, path)
            libraries[name] = library
            report.append("liberty %s %d cells marked, %d of them already" % (corner, len(args.ban), already))
    except KitError as error:
        sys.exit("kit_update: %s" % error)

    write(os.path.join(args.out, "lef", "sg13g2_tech.lef"), tech_new)
    write(os.path.join(args.out, "lef", "sg13g2_stdcell.lef"), cells_new)
    write(os.path.join(args.out, "IHP_rcx_patterns.rules"), rules_new)
    write(os.path.join(args.out, "setRC.tcl"), estimates_new)
    for name, library in libraries.items():
        write(os.path.join(args.out, "lib", name), library)
    header = ["# Kit update written by scripts/kit_update.py from %s" % platform,
              "# capacitance x%g on %s; banned: %s" % (args.factor, " ".join(args.layers), " ".join(args.ban))]
    write(os.path.join(args.out, "kit_update.txt"), [line + "\n" for line in header + report])
    print("\n".join(report))


if __name__ == "__main__":
    main()
