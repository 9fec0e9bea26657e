#!/usr/bin/env python3
"""Copies the tile's netlist with one XOR gate turned into an XNOR: a bad input for equivalence.

The gate is the first XOR2 of the file, or the one named by --instance.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--instance")
    args = parser.parse_args()

    text = open(args.netlist).read()
    pattern = re.compile(r"^(\s*)XOR2(x[0-9p]+_ASAP7_75t_\w+)\s+(\S+)\s*\(", re.M)
    for match in pattern.finditer(text):
        if args.instance in (None, match.group(3)):
            break
    else:
        print(f"no XOR2 gate {args.instance or ''} in {args.netlist}")
        return 1
    text = text[:match.start()] + f"{match.group(1)}XNOR2{match.group(2)} {match.group(3)} (" + text[match.end():]
    open(args.output, "w").write(text)
    print(f"wrote {args.output}: {match.group(3)} is XNOR2{match.group(2)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
