#!/usr/bin/env python3
"""Holds the built clock trees to the plan: the SRAMs' lead, skew and insertion
delay from the final stage's figures, and, given the final netlist, the levels
of the clk tree, its buffers and inverters by drive strength and level, and
the hold cells; given the ECO's change list, the hold cells that it added."""

import argparse
import collections
import os
import re
import subprocess
import sys

CLOCKS = {"clk": 9.708, "rec_clk": 20.0}
# Register skew at the slow corner, as a share of the period, and for clk the
# specification's aims: skew (release 1.2: 0.25 ns frozen, 0.30 ns after the
# ECO, given by --skew-ns), mean insertion delay and levels
SKEW_SHARE = 0.05
CLK_SKEW_NS = 0.25
CLK_MEAN_LATENCY_NS = 2.5
CLK_LEVELS = 25
# hold cells: laypnr names those of hold repair hold<n>
HOLD_CELL = re.compile(r"^\s*sg13g2_\w+\s+(hold\d+)\s*\(", re.M)


def read_settings(path, names):
    """Each named setting as a float, or a list of floats for a Tcl list."""
    script = "source {%s}\n" % path + "".join('puts "%s\\t$%s"\n' % (name, name) for name in names)
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    values = {}
    for line in output.splitlines():
        name, value = line.split("\t")
        words = value.split()
        values[name] = float(words[0]) if len(words) == 1 else [float(word) for word in words]
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--figures", required=True, help="clock figures written by the final stage")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist", help="final netlist, for the tree's levels and drive strengths")
    parser.add_argument("--pending", help="the sign-off's pending list: a failing item with a row "
                        "check_clock:NAME:ITEM there is reported OPEN and does not fail the check")
    parser.add_argument("--name", default="moco", help="the configuration's name in the pending rows")
    parser.add_argument("--lib", action="append", default=[], help="Liberty of the cells and macros, with --netlist")
    parser.add_argument("--skew-ns", type=float, default=CLK_SKEW_NS, help="clk register skew aim")
    parser.add_argument("--no-latency", action="store_true", help="no insertion-delay aim (the ECO layout)")
    parser.add_argument("--hold-cells-max", type=int, help="most hold cells in the netlist given")
    parser.add_argument("--eco-changes", help="the ECO's change list, whose hold_cells_added is held "
                        "to --eco-hold-cells-max")
    parser.add_argument("--eco-hold-cells-max", type=int)
    args = parser.parse_args()
    settings = read_settings(args.settings, ["sram_lead_window"])

    figures = {}
    leads = {}
    for number, line in enumerate(open(args.figures), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) == 3 and fields[1] in ("registers", "latency_min_ns", "latency_mean_ns", "latency_max_ns"):
            figures[(fields[0], fields[1])] = float(fields[2])
        elif len(fields) == 4 and fields[1] == "sram_lead_ns":
            leads[fields[3]] = float(fields[2])
        else:
            sys.exit("check_clock: line %d of %s not understood: %s" % (number, args.figures, line.strip()))

    failed = False
    pending = {}
    if args.pending:
        for line in open(args.pending):
            words = line.split(None, 1)
            if words and not words[0].startswith("#"):
                pending[words[0]] = words[1].strip() if len(words) > 1 else ""
    open_items = []

    def check(name, passed, text):
        nonlocal failed
        key = "check_clock:%s:%s" % (args.name, name)
        if not passed and key in pending:
            print("OPEN %s: %s (pending: %s)" % (name, text, pending[key]))
            open_items.append(key)
            return
        print("%s %s: %s" % ("PASS" if passed else "FAIL", name, text))
        failed |= not passed

    for clock, period in CLOCKS.items():
        keys = [(clock, key) for key in ("registers", "latency_min_ns", "latency_mean_ns", "latency_max_ns")]
        missing = [key for key in keys if key not in figures]
        if missing:
            check(clock, False, "no figure %s" % " ".join(key[1] for key in missing))
            continue
        count, early, mean, late = (figures[key] for key in keys)
        skew = late - early
        limit = args.skew_ns if clock == "clk" else SKEW_SHARE * period
        check("%s_skew" % clock, count > 0 and skew <= limit,
              "%d registers, insertion delay %.3f to %.3f ns (mean %.3f), skew %.3f ns against %.3f ns"
              % (count, early, late, mean, skew, limit))
        if clock == "clk" and not args.no_latency:
            check("clk_latency", mean <= CLK_MEAN_LATENCY_NS,
                  "mean insertion delay %.3f ns against %.2f ns" % (mean, CLK_MEAN_LATENCY_NS))

    low, high = settings["sram_lead_window"]
    check("sram_count", len(leads) == 8, "%d SRAM clock pins, 8 planned" % len(leads))
    for pin, lead in sorted(leads.items()):
        check("sram_lead", low <= lead <= high,
              "%s leads the registers that drive its data and address by %.3f ns, window %.2f to %.2f ns"
              % (pin, lead, low, high))

    if args.netlist:
        tree_levels(args.netlist, args.lib, check)
        if args.hold_cells_max is not None:
            holds = HOLD_CELL.findall(open(args.netlist).read())
            check("hold_cells", len(holds) <= args.hold_cells_max,
                  "%d hold cells in %s, at most %d" % (len(holds), args.netlist, args.hold_cells_max))
    if args.eco_changes:
        added = None
        for line in open(args.eco_changes):
            words = line.split()
            if len(words) == 2 and words[0] == "hold_cells_added":
                added = int(words[1])
        if added is None or args.eco_hold_cells_max is None:
            check("eco_hold_cells", False, "no hold_cells_added in %s, or no --eco-hold-cells-max" % args.eco_changes)
        else:
            check("eco_hold_cells", added <= args.eco_hold_cells_max,
                  "%d hold cells added by the ECO, at most %d" % (added, args.eco_hold_cells_max))
    stale = [key for key in pending if key.startswith("check_clock:%s:" % args.name) and key not in open_items]
    for key in stale:
        print("FAIL pending: %s is listed, but nothing fails under it" % key)
        failed = True
    sys.exit(1 if failed else 0)


def tree_levels(netlist_path, libs, check):
    """Levels of the clk tree from the port to each register, and its buffers
    and inverters by drive strength and level. A cell is at the leaf level if
    it drives a register or a clock gate; none above it may have drive 1."""
    sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "runs"))
    import clock_tree  # noqa: E402
    import size_account  # noqa: E402
    netlist = size_account.Netlist(netlist_path, size_account.liberty_outputs(libs))
    level, sinks, macros = clock_tree.walk(netlist, "clk")
    if not level or not sinks:
        check("clk_levels", False, "no tree found behind clk in %s" % netlist_path)
        return
    deepest = max(sinks)
    check("clk_levels", deepest <= CLK_LEVELS,
          "%d to %d levels from the clk port to a register, at most %d"
          % (min(d for d in sinks if d > 0), deepest, CLK_LEVELS))

    def drives_sink(name):
        for out in netlist.out_nets[name]:
            for load in netlist.loads.get(out, []):
                cell = netlist.cells[load]
                if not clock_tree.TREE_CELL.match(cell) or cell.startswith(("sg13g2_slgcp", "sg13g2_lgcp")):
                    return True
        return False

    table = collections.Counter()
    above_leaf_drive1 = []
    for name, depth in level.items():
        cell = netlist.cells[name]
        m = re.match(r"sg13g2_(buf|inv)_(\d+)$", cell)
        if not m:
            continue
        leaf = drives_sink(name)
        table[(depth, m.group(1), int(m.group(2)), leaf)] += 1
        if m.group(2) == "1" and not leaf:
            above_leaf_drive1.append(name)
    for (depth, kind, drive, leaf), count in sorted(table.items()):
        print("INFO clk_tree: level %d, %s drive %d%s: %d" % (depth, kind, drive, " (leaf)" if leaf else "", count))
    check("clk_drive1", not above_leaf_drive1,
          "%d buffers and inverters of drive 1 above the leaf level%s"
          % (len(above_leaf_drive1), ", such as %s" % above_leaf_drive1[0] if above_leaf_drive1 else ""))


if __name__ == "__main__":
    main()
