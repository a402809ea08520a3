#!/usr/bin/env python3
"""Describes the register clock tree of a routed netlist level by level, and the
clock paths of the worst setup path of a sign-off timing report, and writes
the generated part of the clock-tree record (runs/clock-tree-levels.rst).

The tree is walked from the clock port through buffers, inverters, delay cells
and clock gates; a level is a cell's distance in cells from the port. From
the report's worst path of the clock's group it takes the launch and capture
clock paths, the last pin they share, and the clock reconvergence pessimism
credit. The on-chip-variation cost of the part they do not share is estimated
from the late and early cell and net derates of the constraints: the launch
side's reported delay less the same delay at derate 1, plus the capture
side's delay at derate 1 less its reported one.

Usage: clock_tree.py --netlist FINAL.v --lib CELLS.lib [--lib MACRO.lib ...]
       --report setup.rpt --sdc PORTS.sdc --clock clk --run "NAME" -o OUT.rst
"""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import size_account  # noqa: E402

TREE_CELL = re.compile(r"sg13g2_(buf|inv|dlygate|s?lgcp)")
DRIVE = re.compile(r"_(\d+)$")


def walk(netlist, clock):
    """Cells of the tree by level, with each cell's fanout, and the sinks by depth."""
    level = {}
    sinks = collections.Counter()
    macros = collections.Counter()
    frontier = [(clock, 0)]
    while frontier:
        following = []
        for net, depth in frontier:
            for load in netlist.loads.get(net, []):
                cell = netlist.cells[load]
                if TREE_CELL.match(cell):
                    pins = [p for p, nets in netlist.in_nets[load].items() if net in nets]
                    if cell.startswith("sg13g2_slgcp") or cell.startswith("sg13g2_lgcp"):
                        if "CLK" not in pins:
                            continue
                    if load in level:
                        sys.exit("%s is reached twice" % load)
                    level[load] = depth + 1
                    for out in netlist.out_nets[load]:
                        following.append((out, depth + 1))
                elif cell.startswith("RM_"):
                    macros[depth] += 1
                else:
                    sinks[depth] += 1
        frontier = following
    return level, sinks, macros


def clock_paths(report, group):
    """Launch and capture clock pins of the first path of the group, with arrivals."""
    text = open(report).read()
    blocks = re.split(r"\n(?=Startpoint: )", text)
    for block in blocks:
        m = re.search(r"^Path Group: (\S+)", block, re.M)
        if not m or m.group(1) != group:
            continue
        start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
        end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
        slack = float(re.search(r"^\s*(-?[\d.]+)\s+slack", block, re.M).group(1))
        crpr = re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock reconvergence pessimism", block, re.M)
        if not crpr:
            sys.exit("%s: no clock reconvergence pessimism line in the path to %s" % (report, end))
        sections = re.split(r"data arrival time", block)
        edge = re.search(r"^\s*([\d.]+)\s+([\d.]+)\s+clock \S+ \((rise|fall) edge\)", sections[1], re.M)
        if not edge:
            sys.exit("%s: no capture edge in the path to %s" % (report, end))
        launch, capture = [], []
        for lines, target in ((sections[0], launch), (sections[1], capture)):
            for line in lines.splitlines():
                pm = re.match(r"^\s*(?:\d+\s+[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)", line)
                if pm:
                    target.append((pm.group(3), float(pm.group(2))))
        # the clock paths end at the register clock pins
        launch = launch[:next(i for i, (p, _) in enumerate(launch) if p.endswith("/CLK")) + 1]
        capture = capture[:next(i for i, (p, _) in enumerate(capture) if p.endswith("/CLK")) + 1]
        return dict(start=start, end=end, slack=slack, crpr=float(crpr.group(1)),
                    launch=launch, capture=capture, edge=float(edge.group(2)))
    sys.exit("%s: no path of group %s" % (report, group))


def derates(sdc):
    found = {}
    for line in open(sdc):
        # a derate with no -cell_delay or -net_delay applies to cells as well
        m = re.match(r"\s*set_timing_derate\s+-(early|late)\s+([\d.]+)(\s+-cell_delay)?\s*$", line)
        if m:
            found[m.group(1)] = float(m.group(2))
    if set(found) != {"early", "late"}:
        sys.exit("%s: no early and late cell derates" % sdc)
    return found["early"], found["late"]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--run", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    netlist = size_account.Netlist(args.netlist, size_account.liberty_outputs(args.lib))
    level, sinks, macros = walk(netlist, args.clock)
    if not level:
        sys.exit("no tree cells on %s" % args.clock)
    by_level = collections.defaultdict(list)
    for name, depth in level.items():
        by_level[depth].append(name)

    out = ["Clock tree by level\n===================\n",
           "Generated by ``runs/clock_tree.py`` from the routed netlist and the sign-off\n"
           "timing report (slow corner, mode func) of %s. The tree of ``%s`` is walked\n"
           "from the port through buffers, inverters and clock gates; level n holds\n"
           "the cells n cells away from the port.\n" % (args.run, args.clock)]

    fanout = lambda n: sum(len(netlist.loads[o]) for o in netlist.out_nets[n])
    rows = []
    for depth in sorted(by_level):
        names = by_level[depth]
        types = collections.Counter(netlist.cells[n].replace("sg13g2_", "") for n in names)
        rows.append([str(depth), size_account.fmt(len(names)),
                     str(sum(1 for n in names if fanout(n) == 1)),
                     ", ".join("%s %d" % (t, c) for t, c in sorted(types.items(), key=lambda x: (-x[1], x[0]))),
                     size_account.fmt(sinks.get(depth, 0)), str(macros.get(depth, 0))])
    out.append(size_account.table("Cells of the tree by level", ["level", "cells", "with fanout 1",
                                                                 "cells used", "register clock pins driven",
                                                                 "SRAM clock pins driven"], rows))

    tree = list(level)
    repeaters = [n for n in tree if re.match(r"sg13g2_(buf|inv)_", netlist.cells[n])]
    drive1 = sum(1 for n in repeaters if DRIVE.search(netlist.cells[n]).group(1) == "1")
    single = sum(1 for n in tree if fanout(n) == 1)
    sink_depths = sorted(d for d, c in sinks.items() for _ in range(c))
    rows = [["tree cells", size_account.fmt(len(tree))],
            ["levels from the port to a register, fewest / most",
             "%d / %d" % (min(d for d in sinks if d > 0), max(sinks))],
            ["register clock pins / SRAM clock pins", "%s / %d" % (size_account.fmt(sum(sinks.values())), sum(macros.values()))],
            ["tree cells that drive one pin only", "%s (%.0f%%)" % (size_account.fmt(single), 100.0 * single / len(tree))],
            ["buffers and inverters of drive strength 1", "%s of %s (%.0f%%)" % (size_account.fmt(drive1), size_account.fmt(len(repeaters)), 100.0 * drive1 / len(repeaters))],
            ["median levels to a register", str(sink_depths[len(sink_depths) // 2])]]
    out.append(size_account.table("The tree in figures", ["figure", "value"], rows))

    paths = clock_paths(args.report, args.clock)
    early, late = derates(args.sdc)
    launch, capture = paths["launch"], paths["capture"]
    shared = 0
    while shared < min(len(launch), len(capture)) and launch[shared][0] == capture[shared][0]:
        shared += 1
    common_pin, common_late = launch[shared - 1]
    common_capture = capture[shared - 1][1]
    launch_nc = launch[-1][1] - common_late
    capture_nc = capture[-1][1] - common_capture
    cost = (launch_nc - launch_nc / late) + (capture_nc / early - capture_nc)
    period_offset = paths["edge"]
    rows = [["path", "%s to %s, slack %.4f ns" % (paths["start"], paths["end"], paths["slack"])],
            ["launch clock arrival at the register (late)", "%.4f ns, %d cells" % (launch[-1][1], len(launch) - 2)],
            ["capture clock arrival at the register (early, from the capture edge)",
             "%.4f ns, %d cells" % (capture[-1][1] - period_offset, len(capture) - 2)],
            ["last pin shared by both clock paths", "%s, after %d cells" % (common_pin, shared - 1)],
            ["launch delay after it (late) / capture delay after it (early)", "%.4f ns / %.4f ns" % (launch_nc, capture_nc)],
            ["clock reconvergence pessimism credit (the shared part)", "%.4f ns" % paths["crpr"]],
            ["derates, early / late", "%.2f / %.2f" % (early, late)],
            ["estimated OCV cost of the part not shared", "%.3f ns" % cost]]
    out.append(size_account.table("Clock paths of the worst setup path of %s" % args.clock, ["figure", "value"], rows))
    open(args.output, "w").write("\n".join(out))


if __name__ == "__main__":
    main()
