#!/usr/bin/env python3
"""Swap the D inputs of two register-block flops in a netlist, for the next-state proof's bad input."""

import argparse
import re
import sys

FLOP = re.compile(r"^\s*(DFF\S+)\s+(\\u_regs\.error_count\S+)\s+\(")
D_PIN = re.compile(r"\.D\((\S+?)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    lines = open(args.netlist).read().split("\n")
    found = []
    index = 0
    while index < len(lines) and len(found) < 2:
        match = FLOP.match(lines[index])
        if match:
            for offset in range(1, 8):
                pin = D_PIN.search(lines[index + offset])
                if pin:
                    if not found or pin.group(1) != found[0][2]:
                        found.append((match.group(2), index + offset, pin.group(1)))
                    break
        index += 1
    if len(found) < 2:
        print(f"{args.netlist}: fewer than two register-block flops with a D pin", file=sys.stderr)
        return 1

    (first, first_line, first_net), (second, second_line, second_net) = found
    lines[first_line] = lines[first_line].replace(f".D({first_net})", f".D({second_net})")
    lines[second_line] = lines[second_line].replace(f".D({second_net})", f".D({first_net})")
    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    for name in (first, second):
        print(name[1:].split("$")[0])
    return 0


if __name__ == "__main__":
    sys.exit(main())
