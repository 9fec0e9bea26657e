#!/usr/bin/env python3
"""Copies a stitched netlist with one scan flop bypassed: a bad input for the scan shift simulation.

The scan input of the flop at POSITION on CHAIN is moved to the net that feeds
the flop before it, so the chain loses one flop and its inversion flips.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from scan_chains import net_name, trace  # noqa: E402

FLOP = re.compile(r"^\s*SDFH\w*_ASAP7_75t_\w+\s+(\S+)\s*\((.*?)\);", re.M | re.S)
SCAN_INPUT = re.compile(r"\.SI\(\s*((?:\\\S+)|[^()\s]*)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--position", type=int, default=100)
    args = parser.parse_args()

    chains, faults = trace(args.netlist)
    if faults:
        print("\n".join(faults), file=sys.stderr)
        return 1
    order = dict((chain, flops) for chain, flops, _ in chains)[args.chain]
    previous, current = order[args.position - 1], order[args.position]

    text = open(args.netlist).read()
    spans = {}
    for match in FLOP.finditer(text):
        if match.group(1) in (previous, current):
            scan_input = SCAN_INPUT.search(match.group(2))
            spans[match.group(1)] = (match.start(2) + scan_input.start(1), match.start(2) + scan_input.end(1), scan_input.group(1))
    start, end, old = spans[current]
    new = spans[previous][2]

    with open(args.output, "w") as handle:
        handle.write(text[:start] + new + text[end:])
    print(f"chain {args.chain}: SI of {current} moved from {net_name(old)} to {net_name(new)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
