#!/usr/bin/env python3
"""Holds the built clock trees to the plan: the SRAMs' lead, skew and insertion delay."""

import argparse
import re
import subprocess
import sys

CLOCKS = {"clk": 9.708, "rec_clk": 20.0}
# Register skew at the slow corner, as a share of the period
SKEW_SHARE = 0.05


def read_settings(path, names):
    script = "source {%s}\n" % path + "".join('puts "%s\\t$%s"\n' % (name, name) for name in names)
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    return {name: float(value) for name, value in (line.split("\t") for line in output.splitlines())}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--figures", required=True, help="clock figures written by the final stage")
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()
    settings = read_settings(args.settings, ["sram_clock_lead", "sram_lead_window"])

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

    def check(name, passed, text):
        nonlocal failed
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
        check("%s_skew" % clock, count > 0 and skew <= SKEW_SHARE * period,
              "%d registers, insertion delay %.3f to %.3f ns (mean %.3f), skew %.3f ns against %.3f ns"
              % (count, early, late, mean, skew, SKEW_SHARE * period))

    aim = settings["sram_clock_lead"]
    window = settings["sram_lead_window"]
    check("sram_count", len(leads) == 8, "%d SRAM clock pins, 8 planned" % len(leads))
    for pin, lead in sorted(leads.items()):
        check("sram_lead", abs(lead - aim) <= window,
              "%s leads the registers by %.3f ns, aim %.2f +/- %.2f ns" % (pin, lead, aim, window))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
