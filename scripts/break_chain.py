#!/usr/bin/env python3
"""Copies a netlist with the SCD nets of two neighbours in one scan chain swapped."""

import argparse
import re
import sys


def read_chains(path):
    chains = {}
    current = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            current = chains.setdefault(int(words[1]), [])
        elif current is not None:
            current.append(words[0])
        else:
            raise SystemExit("%s: flop before the first chain line: %s" % (path, line.strip()))
    return chains


def scd_span(text, name):
    """Where the SCD net of one instance stands in the netlist text."""
    header = re.search(r"^\s*\S+\s+" + re.escape("\\" + name + " ") + r"\s*\(", text, re.M)
    if not header:
        raise SystemExit("instance %s is not in the netlist" % name)
    end = text.index(");", header.end())
    pin = re.compile(r"\.SCD\(\s*(\S+?)\s*\)").search(text, header.end(), end)
    if not pin:
        raise SystemExit("instance %s has no SCD connection" % name)
    return pin.span(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, default=2)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    flops = read_chains(args.chains).get(args.chain)
    if not flops or len(flops) < 4:
        raise SystemExit("chain %d is missing or too short" % args.chain)

    # Swapping the SCD nets of neighbours k and k+1 leaves k on its own Q and
    # hands k+1 the bit from k-1, so the chain is one flop short.
    position = len(flops) // 2
    first, second = flops[position], flops[position + 1]
    text = open(args.netlist).read()
    spans = sorted([scd_span(text, first), scd_span(text, second)])
    nets = [text[start:end] for start, end in spans]
    (start_a, end_a), (start_b, end_b) = spans
    text = text[:start_a] + nets[1] + text[end_a:start_b] + nets[0] + text[end_b:]
    open(args.output, "w").write(text)
    print("chain %d: SCD of %s (position %d) and %s (position %d) swapped"
          % (args.chain, first, position, second, position + 1))
    return 0


if __name__ == "__main__":
    sys.exit(main())
