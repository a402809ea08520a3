#!/usr/bin/env python3
"""Counts a synthesized and a routed netlist of the block by cell class and by
unit, and writes the size account of the run records (runs/size-account.rst).

Classes come from the cell names of the kit. Cells that synthesis or the flow
named after a unit (u_warp..., B0.mem...) belong to it; the others (synthesis
numbers its gates, the flow names its buffers) take the unit of the nearest
named cell that their output reaches, found by a breadth-first walk back from
every named cell; a cell whose output reaches only the block's pins counts
as 'ports'. Synthesis names the registers that it mapped from an enable
flip-flop ($_DFFE_); the kit has no flip-flop with an enable, so each has a
multiplexer whose hold branch leads from its own output back to its D pin.
The gates on such paths of at most three gates are counted as load-enable
logic.

Usage: size_account.py --synth SYNTH.v --routed FINAL.v --lib CELLS.lib
       [--lib MACRO.lib ...] --run "NAME" -o OUT.rst
"""

import argparse
import collections
import re
import sys

CLASSES = [
    ("scan flip-flops", r"sg13g2_sdf"),
    ("flip-flops", r"sg13g2_df"),
    ("latches", r"sg13g2_dl[hl]"),
    ("clock gates", r"sg13g2_s?lgcp"),
    ("tie cells", r"sg13g2_tie"),
    ("buffers", r"sg13g2_buf_"),
    ("inverters", r"sg13g2_inv_"),
    ("delay cells", r"sg13g2_dlygate"),
    ("antenna diodes", r"sg13g2_antenna"),
    ("fill, decap", r"sg13g2_(fill|decap)"),
    ("SRAM macros", r"RM_IHPSG13_"),
    ("other logic", r"sg13g2_"),
]
FLOP = re.compile(r"sg13g2_s?df")
# flow-added cells by instance name
ORIGINS = [
    ("clock tree", re.compile(r"^(clkbuf_|clkload|sram_clock|clk_trunk_|clk_tap_)|.*_buffer\d+$|.*\.mem_clock_buffer$")),
    ("clock gate copies", re.compile(r".*_copy\d+$")),
    ("hold repair", re.compile(r"^hold\d")),
    ("port buffers", re.compile(r"^(input|output)\d|^scan_out_buffer")),
    ("timing and electrical repair",
     re.compile(r"^(rebuffer|fanout|load_slew|split|wire|max_cap|max_length|remap|place)\d")),
]
UNNAMED = re.compile(r"^(_\d+_|[a-z_]+\d+|[a-z_]+_\d+(_\d+)*|clkbuf_.*|clkload.*|clk_trunk_.*|clk_tap_.*|tie_.*|FILLER.*|TAP.*|PHY.*|ANTENNA.*)$")


def cell_class(cell):
    for label, pattern in CLASSES:
        if re.match(pattern, cell):
            return label
    sys.exit("no class for cell %s" % cell)


def liberty_outputs(paths):
    outputs = collections.defaultdict(set)
    for path in paths:
        cell = pin = None
        for line in open(path):
            m = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if m:
                cell, pin = m.group(1), None
                continue
            m = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if m:
                pin = m.group(2)
                continue
            m = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
            if m and cell and pin and m.group(1) == "output":
                outputs[cell].add(pin)
    if not outputs:
        sys.exit("no output pins read from the Liberty files")
    return outputs


def split_top(text, separator):
    parts, depth, start, i = [], 0, 0, 0
    while i < len(text):
        c = text[i]
        if c == "\\":
            while i < len(text) and not text[i].isspace():
                i += 1
            continue
        if c in "({":
            depth += 1
        elif c in ")}":
            depth -= 1
        elif c == separator and depth == 0:
            parts.append(text[start:i])
            start = i + 1
        i += 1
    parts.append(text[start:])
    return parts


def bits(expression):
    """The nets of a connection, one name for each bit where the bit is given."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        found = []
        for part in split_top(expression[1:-1], ","):
            found += bits(part)
        return found
    if re.match(r"^\d*'[bdhBDH]", expression):
        return []
    m = re.match(r"^(\\\S+|[\w$]+)\s*(\[(\d+)(:(\d+))?\])?$", expression)
    if not m:
        sys.exit("unparsed connection: %r" % expression)
    name = m.group(1).lstrip("\\")
    if m.group(2) is None:
        return [name]
    if m.group(4) is None:
        return ["%s[%s]" % (name, m.group(3))]
    high, low = int(m.group(3)), int(m.group(5))
    step = 1 if high >= low else -1
    return ["%s[%d]" % (name, b) for b in range(high, low - step, -step)]


def parse_netlist(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    instances = []
    for m in re.finditer(r"^\s*((?:sg13g2|RM_IHPSG13)\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;",
                         text, re.M | re.S):
        cell, name, body = m.group(1), m.group(2).lstrip("\\"), m.group(3)
        pins = {}
        for part in split_top(body, ","):
            part = part.strip()
            if not part:
                continue
            pm = re.match(r"^\.(\w+)\s*\((.*)\)$", part, re.S)
            if not pm:
                sys.exit("%s: unparsed pin of %s: %r" % (path, name, part[:80]))
            pins[pm.group(1)] = bits(pm.group(2))
        instances.append((cell, name, pins))
    if not instances:
        sys.exit("%s: no instances" % path)
    # every line that begins with a cell of the kit must have been read
    starts = len(re.findall(r"^\s*(?:sg13g2|RM_IHPSG13)\w*\s", text, re.M))
    if starts != len(instances):
        sys.exit("%s: %d instances read of %d that begin a line" % (path, len(instances), starts))
    return instances


def unit_of_name(name):
    if UNNAMED.match(name):
        return None
    head = name.split(".")[0]
    if re.match(r"^(B|RB|T)\d$", head):
        return "SRAM wrappers"
    if head.startswith("u_"):
        return head
    return None


def origin_of_name(name):
    for label, pattern in ORIGINS:
        if pattern.match(name):
            return label
    return None


class Netlist:
    def __init__(self, path, outputs):
        self.instances = parse_netlist(path)
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.out_nets = {}
        self.in_nets = {}
        self.instances = [i for i in self.instances if cell_class(i[0]) != "fill, decap"]
        for cell, name, pins in self.instances:
            self.cells[name] = cell
            outs = outputs.get(cell)
            if outs is None and cell == "sg13g2_antennanp":
                # the antenna diode has no Liberty view and drives nothing
                outs = set()
            if outs is None:
                sys.exit("%s: no Liberty view of %s" % (path, cell))
            self.out_nets[name] = []
            self.in_nets[name] = {}
            for pin, nets in pins.items():
                base = re.sub(r"\[\d+\]$", "", pin)
                if pin in outs or base in outs:
                    for net in nets:
                        self.driver[net] = name
                        self.out_nets[name].append(net)
                else:
                    self.in_nets[name][pin] = nets
                    for net in nets:
                        self.loads[net].append(name)

    def units(self):
        """Every instance's unit: its own name's, else the nearest named reader's."""
        unit = {}
        queue = collections.deque()
        for _, name, _ in self.instances:
            if origin_of_name(name) == "clock tree":
                unit[name] = "clock tree"
                continue
            u = unit_of_name(name)
            if u:
                unit[name] = u
                queue.append(name)
        while queue:
            name = queue.popleft()
            for nets in self.in_nets[name].values():
                for net in nets:
                    d = self.driver.get(net)
                    if d is not None and d not in unit:
                        unit[d] = unit[name]
                        queue.append(d)
        for _, name, _ in self.instances:
            unit.setdefault(name, "ports" if self.out_nets[name] else "unconnected")
        return unit

    def fanout_depths(self, start, limit):
        """Gates reached forward from the output nets of start, with their depth."""
        depth = {}
        frontier = [start]
        for level in range(1, limit + 1):
            following = []
            for name in frontier:
                for net in self.out_nets[name]:
                    for load in self.loads[net]:
                        if load not in depth and not FLOP.match(self.cells[load]) \
                                and not self.cells[load].startswith("RM_"):
                            depth[load] = level
                            following.append(load)
            frontier = following
        return depth

    def fanin_depths(self, nets, limit):
        """Gates reached backward from nets, with their depth."""
        depth = {}
        frontier = nets
        for level in range(1, limit + 1):
            following = []
            for net in frontier:
                d = self.driver.get(net)
                if d is None or d in depth or FLOP.match(self.cells[d]) or self.cells[d].startswith("RM_"):
                    continue
                depth[d] = level
                following += [n for ns in self.in_nets[d].values() for n in ns]
            frontier = following
        return depth

    def load_enable(self, limit=3):
        """Registers that synthesis mapped from an enable flip-flop ($_DFFE_, the
        kit has none), and the gates on the paths of at most limit gates from
        each one's output back to its D pin: the hold branch of the multiplexer
        that keeps its value while the enable is low. Also the other registers
        with such a path (counters and state machines)."""
        enable, enable_cells, feedback = set(), set(), set()
        for cell, name, _ in self.instances:
            if not FLOP.match(cell) or "D" not in self.in_nets[name]:
                continue
            forward = self.fanout_depths(name, limit)
            backward = self.fanin_depths(self.in_nets[name]["D"], limit)
            on_path = [c for c in forward if c in backward and forward[c] + backward[c] - 1 <= limit]
            if "$_DFFE_" in name:
                enable.add(name)
                enable_cells.update(on_path)
            elif on_path:
                feedback.add(name)
        return enable, enable_cells, feedback


def table(title, header, rows):
    lines = [".. list-table:: %s" % title, "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - %s" % row[0])
        for value in row[1:]:
            lines.append("     - %s" % value)
    return "\n".join(lines) + "\n"


def fmt(n):
    return "{:,}".format(n)


def account(netlist, label):
    unit = netlist.units()
    registers, enable_cells, feedback = netlist.load_enable()
    by_class = collections.Counter()
    by_unit_class = collections.defaultdict(collections.Counter)
    by_origin = collections.Counter()
    enable_classes = collections.Counter()
    for cell, name, _ in netlist.instances:
        c = cell_class(cell)
        if c == "fill, decap":
            continue
        by_class[c] += 1
        by_unit_class[unit[name]][c] += 1
        origin = origin_of_name(name)
        if c == "tie cells":
            origin = "tie cells"
        elif c == "antenna diodes":
            origin = "antenna diodes"
        by_origin[origin or "synthesized logic"] += 1
        if name in enable_cells:
            enable_classes[cell.replace("sg13g2_", "")] += 1
    by_type_unit = collections.defaultdict(collections.Counter)
    for cell, name, _ in netlist.instances:
        by_type_unit[cell][unit[name]] += 1
    return dict(unit=unit, registers=registers, feedback=feedback, by_type_unit=by_type_unit, enable_cells=enable_cells,
                by_class=by_class, by_unit_class=by_unit_class, by_origin=by_origin,
                enable_classes=enable_classes, label=label)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--run", required=True, help="the run that built the netlists")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    outputs = liberty_outputs(args.lib)
    synth = account(Netlist(args.synth, outputs), "synthesized")
    routed = account(Netlist(args.routed, outputs), "routed")

    out = []
    out.append("Size account\n============\n")
    out.append("Generated by ``runs/size_account.py`` from the synthesized and the routed\n"
               "netlist of %s. Fill and decap cells are left out\n"
               "everywhere; SRAM macros are counted as cells.\n" % args.run)

    classes = [label for label, _ in CLASSES if label != "fill, decap"]
    rows = []
    for c in classes:
        if synth["by_class"][c] or routed["by_class"][c]:
            rows.append([c, fmt(synth["by_class"][c]), fmt(routed["by_class"][c]),
                         fmt(routed["by_class"][c] - synth["by_class"][c])])
    rows.append(["all", fmt(sum(synth["by_class"].values())), fmt(sum(routed["by_class"].values())),
                 fmt(sum(routed["by_class"].values()) - sum(synth["by_class"].values()))])
    out.append(table("Cells by class", ["class", "synthesized", "routed", "added by the flow"], rows))

    origins = ["synthesized logic", "tie cells", "timing and electrical repair", "hold repair",
               "port buffers", "clock tree", "clock gate copies", "antenna diodes"]
    rows = [[o, fmt(routed["by_origin"][o])] for o in origins if routed["by_origin"][o]]
    if set(routed["by_origin"]) - set(origins):
        sys.exit("unlisted origin: %s" % (set(routed["by_origin"]) - set(origins)))
    rows.append(["all", fmt(sum(routed["by_origin"].values()))])
    out.append(table("Routed cells by origin (instance names of synthesis and of the flow's steps)",
                     ["origin", "cells"], rows))

    rows = []
    for a in (synth, routed):
        flops = a["by_class"]["scan flip-flops"] + a["by_class"]["flip-flops"]
        rows.append([a["label"], fmt(flops), fmt(len(a["registers"])),
                     fmt(len(a["enable_cells"])),
                     ", ".join("%s %s" % (fmt(n), c) for c, n in a["enable_classes"].most_common(6)),
                     fmt(len(a["feedback"]))])
    out.append(table("Load-enable logic: gates on the paths of at most three gates from an "
                     "enable register's output back to its D pin",
                     ["netlist", "registers", "mapped from enable flip-flops ($_DFFE_)",
                      "gates on their hold paths", "of which",
                      "other registers with such a path (counters, state)"], rows))

    types = sorted(synth["by_type_unit"], key=lambda t: -sum(synth["by_type_unit"][t].values()))[:8]
    top_units = ["u_warp", "u_correlator", "u_binning"]
    rows = []
    for t in types:
        counts = synth["by_type_unit"][t]
        total = sum(counts.values())
        rows.append([t, fmt(total)] + [fmt(counts[u]) for u in top_units] +
                    [fmt(total - sum(counts[u] for u in top_units))])
    out.append(table("Most used cells of the synthesized netlist, by unit",
                     ["cell", "all"] + top_units + ["other units"], rows))

    units = sorted(set(synth["by_unit_class"]) | set(routed["by_unit_class"]),
                   key=lambda u: -sum(routed["by_unit_class"][u].values()))
    rows = []
    for u in units:
        s, r = synth["by_unit_class"][u], routed["by_unit_class"][u]
        sf = s["scan flip-flops"] + s["flip-flops"]
        se = sum(1 for n in synth["enable_cells"] if synth["unit"][n] == u)
        rows.append([u, fmt(sum(s.values())), fmt(sf), fmt(se), fmt(sum(r.values())),
                     fmt(r["buffers"] + r["inverters"] + r["delay cells"]), fmt(r["tie cells"])])
    out.append(table("Cells by unit", ["unit", "synthesized", "of which registers",
                                       "of which load-enable logic", "routed",
                                       "routed buffers, inverters, delay cells", "routed tie cells"], rows))
    out.append("A unit's routed count includes the flow's repair buffers, hold cells and\n"
               "tie cells that feed it; the clock tree's buffers and inverters form a row\n"
               "of their own.\n")
    open(args.output, "w").write("\n".join(out))


if __name__ == "__main__":
    main()
