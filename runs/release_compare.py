#!/usr/bin/env python3
"""Writes the before-and-after table of two releases (runs/release-1.1.rst):
cells by class and unit, clock gates and the share of gated flops, tie cells,
repair cells by reason, the clk tree, the SRAM clock lead and the worst hold
into an SRAM input, slack in both modes, power, utilization, congestion and
wire length, for the frozen layout and the ECO of each.

Each release is given as NAME=RESULTS,SIGNOFF: RESULTS is the flow's results
folder (synth/synth.v, 6_final.v, 5_1_congestion.rpt, eco/6_final.v) and
SIGNOFF the folder of its sign-off runs (moco/ and moco_eco/, each with
report.json and the timing reports). --figures NAME=FILE gives the output of
runs/clock_figures.tcl on that release's frozen database, and --eco-figures
the same on its ECO database.

Usage: release_compare.py --release NAME=RESULTS,SIGNOFF [...] --figures NAME=FILE [...]
       [--eco-figures NAME=FILE ...] --lib CELLS.lib [--lib MACRO.lib ...] --run "TEXT" -o OUT.rst
"""

import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import clock_tree  # noqa: E402
import repair_reasons  # noqa: E402
import size_account  # noqa: E402

fmt = size_account.fmt
UNITS = ["u_warp", "u_correlator", "u_binning", "u_peak", "u_field", "u_input", "u_output", "u_record",
         "SRAM wrappers", "clock tree", "ports"]


def report(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.exists(path):
        sys.exit("no sign-off report %s" % path)
    return json.load(open(path))


def figure(rep, name, digits=3):
    if name not in rep["figures"]:
        sys.exit("%s: no figure %s" % (rep.get("name"), name))
    return ("%%.%df" % digits) % rep["figures"][name]


def gated_flops(netlist):
    """Flops whose clock passes a clock gate, and all flops."""
    gates = [n for n, c in netlist.cells.items() if re.match(r"sg13g2_s?lgcp", c)]
    gated = set()
    frontier = [o for g in gates for o in netlist.out_nets[g]]
    seen = set()
    while frontier:
        following = []
        for net in frontier:
            if net in seen:
                continue
            seen.add(net)
            for load in netlist.loads.get(net, []):
                cell = netlist.cells[load]
                if re.match(r"sg13g2_(buf|inv)_", cell):
                    following.extend(netlist.out_nets[load])
                elif re.match(r"sg13g2_s?df", cell):
                    gated.add(load)
        frontier = following
    flops = sum(1 for c in netlist.cells.values() if re.match(r"sg13g2_s?df", c))
    return len(gates), len(gated), flops


def tree(netlist):
    level, sinks, macros = clock_tree.walk(netlist, "clk")
    drive = collections.Counter()
    for name in level:
        m = re.match(r"sg13g2_(buf|inv)_(\d+)$", netlist.cells[name])
        if m:
            drive["%s %s" % (m.group(1), m.group(2))] += 1
    return min(d for d in sinks if d > 0), max(sinks), drive


def congestion(path):
    if not os.path.exists(path):
        sys.exit("no congestion report %s" % path)
    return len(re.findall(r"^violation type:", open(path).read(), re.M))


def read_figures(path):
    rows = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 7 or words[1] != "lead_ns" or words[5] != "hold_fast_ns":
            sys.exit("%s: line not understood: %s" % (path, line.strip()))
        rows[words[0]] = (float(words[2]), float(words[6]))
    if len(rows) != 8:
        sys.exit("%s: %d SRAMs, 8 expected" % (path, len(rows)))
    return rows


def crpr(signoff):
    path = os.path.join(signoff, "moco", "timing", "func", "slow_1p08V_125C", "setup.rpt")
    if not os.path.exists(path):
        sys.exit("no timing report %s" % path)
    return clock_tree.clock_paths(path, "clk")["crpr"]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--release", action="append", required=True)
    parser.add_argument("--figures", action="append", required=True)
    parser.add_argument("--eco-figures", action="append", default=[])
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    outputs = size_account.liberty_outputs(args.lib)
    figures = dict(item.split("=", 1) for item in args.figures)
    eco_figures = dict(item.split("=", 1) for item in args.eco_figures)

    names, data = [], []
    for item in args.release:
        name, paths = item.split("=", 1)
        results, signoff = paths.split(",")
        frozen = report(os.path.join(signoff, "moco"))
        eco = report(os.path.join(signoff, "moco_eco"))
        synth = size_account.Netlist(os.path.join(results, "synth", "synth.v"), outputs)
        final = size_account.Netlist(os.path.join(results, "6_final.v"), outputs)
        eco_netlist = size_account.Netlist(os.path.join(results, "eco", "6_final.v"), outputs)
        d = dict(frozen=frozen, eco=eco,
                 synth=size_account.account(synth, "synthesized"),
                 final=size_account.account(final, "routed"),
                 gates=gated_flops(final), tree=tree(final), eco_tree=tree(eco_netlist),
                 repairs=repair_reasons.reasons(final), eco_repairs=repair_reasons.reasons(eco_netlist),
                 congestion=congestion(os.path.join(results, "5_1_congestion.rpt")),
                 crpr=crpr(signoff), sram=read_figures(figures[name]),
                 eco_sram=read_figures(eco_figures[name]) if name in eco_figures else None)
        names.append(name)
        data.append(d)

    rows = []

    def row(label, values):
        rows.append([label] + [str(v) for v in values])

    row("synthesized cells", [fmt(d["frozen"]["figures"]["synth_cells"]) for d in data])
    row("routed standard cells, frozen / ECO", ["%s / %s" % (fmt(d["frozen"]["figures"]["placed_cells"]),
                                                              fmt(d["eco"]["figures"]["placed_cells"])) for d in data])
    for c, _ in size_account.CLASSES:
        if c == "fill, decap" or not any(d["synth"]["by_class"][c] or d["final"]["by_class"][c] for d in data):
            continue
        row("%s, synthesized / routed" % c,
            ["%s / %s" % (fmt(d["synth"]["by_class"][c]), fmt(d["final"]["by_class"][c])) for d in data])
    for u in UNITS:
        row("unit %s, synthesized / routed" % u,
            ["%s / %s" % (fmt(sum(d["synth"]["by_unit_class"][u].values())),
                          fmt(sum(d["final"]["by_unit_class"][u].values()))) for d in data])
    row("clock gates (with copies), flops behind a gate",
        ["%s, %s of %s (%.0f%%)" % (fmt(g), fmt(f), fmt(a), 100.0 * f / a) for g, f, a in (d["gates"] for d in data)])
    row("tie cells", [fmt(d["final"]["by_class"]["tie cells"]) for d in data])
    for reason in repair_reasons.REASONS:
        if reason == "crosstalk":
            continue
        row("repair cells for %s, frozen / ECO" % reason,
            ["%s / %s" % (fmt(d["repairs"][reason]), fmt(d["eco_repairs"][reason])) for d in data])
    row("clk levels from the pin to a register, frozen / ECO",
        ["%d to %d / %d to %d" % (d["tree"][0], d["tree"][1], d["eco_tree"][0], d["eco_tree"][1]) for d in data])
    row("clk buffers and inverters by drive (frozen)",
        [", ".join("%s: %s" % (k, fmt(v)) for k, v in sorted(d["tree"][2].items(), key=lambda x: (x[0].split()[0], int(x[0].split()[1])))) for d in data])
    row("clk mean insertion delay, slow corner (ns), frozen / ECO",
        ["%s / %s" % (figure(d["frozen"], "clock_latency_ns"), figure(d["eco"], "clock_latency_ns")) for d in data])
    row("register skew, slow corner (ns), frozen / ECO",
        ["%s / %s" % (figure(d["frozen"], "clock_skew_ns"), figure(d["eco"], "clock_skew_ns")) for d in data])
    row("clock reconvergence pessimism credit on the worst setup path (ns)", ["%.3f" % d["crpr"] for d in data])
    row("SRAM clock lead on each SRAM's own registers, slow corner (ns)",
        ["%.3f to %.3f" % (min(v[0] for v in d["sram"].values()), max(v[0] for v in d["sram"].values())) for d in data])
    row("worst hold into an SRAM input, fast corner (ns)",
        ["%+.3f at %s" % min((v[1], k) for k, v in d["sram"].items()) for d in data])
    for mode in ("func", "shift"):
        for kind, corner in (("setup", "slow_1p08V_125C"), ("hold", "fast_1p32V_m40C")):
            key = "%s_slack_%s_%s_ns" % (kind, mode, corner)
            row("sign-off figure %s (ns), frozen / ECO; TNS 0 where it is >= 0" % key,
                ["%+.3f / %+.3f" % (d["frozen"]["figures"][key], d["eco"]["figures"][key]) for d in data])
    row("power at the workload, typical corner (mW), frozen / ECO",
        ["%s / %s" % (figure(d["frozen"], "power_mw", 2), figure(d["eco"], "power_mw", 2)) for d in data])
    row("clock network power (mW), frozen / ECO",
        ["%s / %s" % (figure(d["frozen"], "clock_power_mw", 2), figure(d["eco"], "clock_power_mw", 2)) for d in data])
    row("utilization, routed (%), frozen / ECO",
        ["%s / %s" % (figure(d["frozen"], "utilisation_pct", 1), figure(d["eco"], "utilisation_pct", 1)) for d in data])
    row("congested cells of the routing grid after global routing", [fmt(d["congestion"]) for d in data])
    row("wire length (m), frozen / ECO",
        ["%.3f / %.3f" % (d["frozen"]["figures"]["wire_length_um"] / 1e6, d["eco"]["figures"]["wire_length_um"] / 1e6) for d in data])

    out = ["Release 1.1 against release 1.0\n===============================\n",
           "Generated by ``runs/release_compare.py`` from %s. Cells leave out\n"
           "fill and decap cells; SRAMs count as cells in the unit rows. Repair cells are\n"
           "assigned to their reasons as ``runs/repair_reasons.py`` states. The SRAM figures\n"
           "come from ``runs/clock_figures.tcl`` on each frozen database (extracted wires).\n" % args.run]
    out.append(size_account.table("Release 1.0 and 1.1", ["figure"] + names, rows))
    open(args.output, "w").write("\n".join(out))


if __name__ == "__main__":
    main()
