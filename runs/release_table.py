#!/usr/bin/env python3
"""Writes the table of releases 1.0, 1.1 and 1.2 (runs/release-1.2.rst): skew
and mean insertion delay, the registers' arrivals, levels, clock cells by
drive, hold cells by stage, SRAM leads and the worst hold into an SRAM
input, the worst setup into a clock gate's enable, slack in both modes,
power, cells, utilization, congestion and wire length, for the frozen layout
and the ECO of each.

Each release is given as NAME=RESULTS,FIGURES where RESULTS is a build of
the release's commit (synth/synth.v, 4_2_cts_repair.def, 5_1_global_route.def,
6_final.def, 6_final.v, 5_1_congestion.rpt and eco/) and FIGURES the sign-off
figures: a folder with moco/report.json and moco_eco/report.json of a
sign-off run, or RECORD:COLUMN, a column of an earlier release table (a
generated .rst of this folder) whose rows hold that release's sign-off
figures. --figures NAME=FILE and --eco-figures NAME=FILE give the output of
runs/release_figures.tcl on the release's frozen and ECO databases.

Usage: release_table.py --release NAME=RESULTS,FIGURES [...] --figures NAME=FILE [...]
       --eco-figures NAME=FILE [...] --lib CELLS.lib [--lib MACRO.lib ...] --run "TEXT" -o OUT.rst
"""

import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import clock_tree  # noqa: E402
import size_account  # noqa: E402

fmt = size_account.fmt
HOLD = re.compile(r"^\s*- (hold\d+) ", re.M)
# rows of an earlier table: the figure's name and its row's label, with the
# value's place in "frozen / ECO" cells
RECORDED = {
    "synth_cells": ("synthesized cells", None),
    "placed_cells": ("routed standard cells, frozen / ECO", 0),
    "eco.placed_cells": ("routed standard cells, frozen / ECO", 1),
    "clock_latency_ns": ("clk mean insertion delay, slow corner (ns), frozen / ECO", 0),
    "eco.clock_latency_ns": ("clk mean insertion delay, slow corner (ns), frozen / ECO", 1),
    "clock_skew_ns": ("register skew, slow corner (ns), frozen / ECO", 0),
    "eco.clock_skew_ns": ("register skew, slow corner (ns), frozen / ECO", 1),
    "power_mw": ("power at the workload, typical corner (mW), frozen / ECO", 0),
    "eco.power_mw": ("power at the workload, typical corner (mW), frozen / ECO", 1),
    "clock_power_mw": ("clock network power (mW), frozen / ECO", 0),
    "eco.clock_power_mw": ("clock network power (mW), frozen / ECO", 1),
    "utilisation_pct": ("utilization, routed (%), frozen / ECO", 0),
    "eco.utilisation_pct": ("utilization, routed (%), frozen / ECO", 1),
    "wire_length_um": ("wire length (m), frozen / ECO", 0),
    "eco.wire_length_um": ("wire length (m), frozen / ECO", 1),
}
SLACKS = ["setup_slack_func_slow_1p08V_125C_ns", "hold_slack_func_fast_1p32V_m40C_ns",
          "setup_slack_shift_slow_1p08V_125C_ns", "hold_slack_shift_fast_1p32V_m40C_ns"]
for key in SLACKS:
    label = "sign-off figure %s (ns), frozen / ECO; TNS 0 where it is >= 0" % key
    RECORDED[key] = (label, 0)
    RECORDED["eco." + key] = (label, 1)


def read_rst_table(path):
    """Rows of the first list-table of a generated .rst: {label: [cells]}, and the header."""
    rows, current, header = {}, None, None
    for line in open(path):
        m = re.match(r"^   \* - (.*)$", line)
        n = re.match(r"^     - (.*)$", line)
        if m:
            current = [m.group(1).strip()]
            if header is None:
                header = current
            else:
                rows[current[0]] = current
        elif n and current is not None:
            current.append(n.group(1).strip())
    if header is None:
        sys.exit("%s: no table" % path)
    return header, rows


def recorded_figures(spec):
    path, column = spec.split(":", 1)
    header, rows = read_rst_table(path)
    if column not in header:
        sys.exit("%s: no column %s" % (path, column))
    index = header.index(column)
    frozen, eco = {}, {}
    for key, (label, part) in RECORDED.items():
        if label not in rows:
            sys.exit("%s: no row %s" % (path, label))
        cell = rows[label][index]
        value = cell if part is None else cell.split(" / ")[part]
        text = value.replace(",", "").replace("+", "")
        number = float(text) if "." in text else int(text)
        if key.endswith("wire_length_um"):
            number *= 1e6
        target = eco if key.startswith("eco.") else frozen
        target[key.split(".", 1)[-1]] = number
    return {"figures": frozen}, {"figures": eco}


def report(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.exists(path):
        sys.exit("no sign-off report %s" % path)
    return json.load(open(path))


def figure(rep, name):
    if name not in rep["figures"]:
        sys.exit("no sign-off figure %s" % name)
    return rep["figures"][name]


def read_figures(path):
    data = {"sram": {}}
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if words[0] == "sram" and len(words) == 6 and words[2] == "lead_ns" and words[4] == "hold_fast_ns":
            data["sram"][words[1]] = (float(words[3]), float(words[5]))
        elif words[0] in ("earliest_group", "latest_group") and len(words) == 4:
            data[words[0]] = (words[1], int(words[2]), float(words[3]))
        elif words[0] == "gate_enable_setup_ns" and len(words) == 10:
            data["gate"] = dict(slack=float(words[1]), endpoint=words[3], startpoint=words[5],
                                launch=words[7], gate_clock=float(words[9]))
        elif len(words) == 2 and (words[0].endswith("_ns") or words[0] == "registers"):
            data[words[0]] = float(words[1])
        else:
            sys.exit("%s: line %d not understood: %s" % (path, number, line.strip()))
    for key in ("registers", "arrival_p01_ns", "arrival_p05_ns", "arrival_p95_ns", "arrival_p99_ns",
                "earliest_group", "latest_group", "gate"):
        if key not in data:
            sys.exit("%s: no %s" % (path, key))
    if len(data["sram"]) != 8:
        sys.exit("%s: %d SRAMs, 8 expected" % (path, len(data["sram"])))
    return data


def holds(path):
    if not os.path.exists(path):
        sys.exit("no database %s" % path)
    return set(HOLD.findall(open(path).read()))


def congestion(path):
    if not os.path.exists(path):
        sys.exit("no congestion report %s" % path)
    return len(re.findall(r"^violation type:", open(path).read(), re.M))


def tree(netlist):
    level, sinks, macros = clock_tree.walk(netlist, "clk")
    drive = collections.Counter()
    for name in level:
        m = re.match(r"sg13g2_(buf|inv)_(\d+)$", netlist.cells[name])
        if m:
            drive["%s %s" % (m.group(1), m.group(2))] += 1
    return min(d for d in sinks if d > 0), max(sinks), drive


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--release", action="append", required=True)
    parser.add_argument("--figures", action="append", required=True)
    parser.add_argument("--eco-figures", action="append", required=True)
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
        results, source = paths.split(",", 1)
        if os.path.isdir(source):
            frozen, eco = report(os.path.join(source, "moco")), report(os.path.join(source, "moco_eco"))
        else:
            frozen, eco = recorded_figures(source)
        final = size_account.Netlist(os.path.join(results, "6_final.v"), outputs)
        eco_netlist = size_account.Netlist(os.path.join(results, "eco", "6_final.v"), outputs)
        cts = holds(os.path.join(results, "4_2_cts_repair.def"))
        routed = holds(os.path.join(results, "5_2_route.def"))
        final_holds = holds(os.path.join(results, "6_final.def"))
        eco_holds = holds(os.path.join(results, "eco", "6_final.def"))
        if name not in figures or name not in eco_figures:
            sys.exit("no --figures or --eco-figures for %s" % name)
        d = dict(frozen=frozen, eco=eco, tree=tree(final), eco_tree=tree(eco_netlist),
                 holds=(len(cts), len(routed - cts), len(final_holds - routed), len(eco_holds - final_holds),
                        len(final_holds)),
                 congestion=congestion(os.path.join(results, "5_1_congestion.rpt")),
                 fig=read_figures(figures[name]), eco_fig=read_figures(eco_figures[name]))
        names.append(name)
        data.append(d)

    rows = []

    def row(label, values):
        rows.append([label] + [str(v) for v in values])

    def both(key, digits=3):
        return ["%.*f / %.*f" % (digits, figure(d["frozen"], key), digits, figure(d["eco"], key)) for d in data]

    row("register skew, slow corner (ns), frozen / ECO: sign-off's clock_skew_ns", both("clock_skew_ns"))
    row("clk mean insertion delay, slow corner (ns), frozen / ECO: sign-off's clock_latency_ns",
        both("clock_latency_ns"))
    for label, low, high in (("1% to 99%", "arrival_p01_ns", "arrival_p99_ns"),
                             ("5% to 95%", "arrival_p05_ns", "arrival_p95_ns")):
        row("registers' arrivals %s (ns), frozen / ECO" % label,
            ["%.3f to %.3f (%.3f) / %.3f to %.3f (%.3f)" % (
                f[low], f[high], f[high] - f[low], e[low], e[high], e[high] - e[low])
             for f, e in ((d["fig"], d["eco_fig"]) for d in data)])
    row("registers' arrivals, least to greatest (ns), frozen / ECO",
        ["%.3f to %.3f / %.3f to %.3f" % (d["fig"]["arrival_min_ns"], d["fig"]["arrival_max_ns"],
                                          d["eco_fig"]["arrival_min_ns"], d["eco_fig"]["arrival_max_ns"]) for d in data])
    for key, label in (("earliest_group", "earliest"), ("latest_group", "latest")):
        row("%s group of one leaf driver, frozen: driver (registers) mean arrival" % label,
            ["``%s`` (%d) %.3f ns" % d["fig"][key] for d in data])
    row("clk levels from the pin to a register, frozen / ECO",
        ["%d to %d / %d to %d" % (d["tree"][0], d["tree"][1], d["eco_tree"][0], d["eco_tree"][1]) for d in data])
    row("clk buffers and inverters by drive (frozen)",
        [", ".join("%s: %s" % (k, fmt(v)) for k, v in sorted(
            d["tree"][2].items(), key=lambda x: (x[0].split()[0], int(x[0].split()[1])))) for d in data])
    row("hold cells by stage: clock tree, global route, trim, ECO",
        ["%s, %s, %s, %s" % tuple(fmt(v) for v in d["holds"][:4]) for d in data])
    row("hold cells, frozen / added by the ECO",
        ["%s / %s" % (fmt(d["holds"][4]), fmt(d["holds"][3])) for d in data])
    row("SRAM clock lead on each SRAM's own registers, slow corner (ns), frozen / ECO",
        ["%.3f to %.3f / %.3f to %.3f" % (
            min(v[0] for v in d["fig"]["sram"].values()), max(v[0] for v in d["fig"]["sram"].values()),
            min(v[0] for v in d["eco_fig"]["sram"].values()), max(v[0] for v in d["eco_fig"]["sram"].values()))
         for d in data])
    row("worst hold into an SRAM input, fast corner (ns), frozen / ECO",
        ["%+.3f at %s / %+.3f at %s" % (min((v[1], k) for k, v in d["fig"]["sram"].items()) +
                                        min((v[1], k) for k, v in d["eco_fig"]["sram"].items())) for d in data])
    row("worst setup into a clock gate's enable, slow corner, frozen (ns): slack, gate, clock at the launch "
        "register and at the gate",
        ["%+.3f at ``%s``, launch clock %.3f ns, gate clock %.3f ns" % (
            d["fig"]["gate"]["slack"], d["fig"]["gate"]["endpoint"], float(d["fig"]["gate"]["launch"]),
            d["fig"]["gate"]["gate_clock"]) for d in data])
    for key in SLACKS:
        row("sign-off figure %s (ns), frozen / ECO; TNS 0 where it is >= 0" % key,
            ["%+.3f / %+.3f" % (figure(d["frozen"], key), figure(d["eco"], key)) for d in data])
    row("power at the workload, typical corner (mW), frozen / ECO", both("power_mw", 2))
    row("clock network power (mW), frozen / ECO", both("clock_power_mw", 2))
    row("synthesized cells", [fmt(figure(d["frozen"], "synth_cells")) for d in data])
    row("routed standard cells, frozen / ECO",
        ["%s / %s" % (fmt(figure(d["frozen"], "placed_cells")), fmt(figure(d["eco"], "placed_cells"))) for d in data])
    row("utilization, routed (%), frozen / ECO", both("utilisation_pct", 1))
    row("congested cells of the routing grid after global routing (overflow), frozen", [fmt(d["congestion"]) for d in data])
    row("wire length (m), frozen / ECO",
        ["%.3f / %.3f" % (figure(d["frozen"], "wire_length_um") / 1e6, figure(d["eco"], "wire_length_um") / 1e6)
         for d in data])

    title = "Releases %s" % ", ".join(names)
    out = ["%s\n%s\n" % (title, "=" * len(title)),
           "Generated by ``runs/release_table.py`` from %s. Hold cells are those that\n"
           "laypnr names hold<n>, counted in each stage's database. The arrivals, the\n"
           "groups, the SRAM figures and the gate enable's path come from\n"
           "``runs/release_figures.tcl`` on each database (extracted wires, the\n"
           "sign-off's arrival procedure, functional constraints); the other\n"
           "figures are the sign-off's.\n" % args.run]
    out.append(size_account.table(title, ["figure"] + names, rows))
    open(args.output, "w").write("\n".join(out))


if __name__ == "__main__":
    main()
