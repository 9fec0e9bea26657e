#!/usr/bin/env python3
"""Copies the RTL with one register's reset removed: a bad input for the reset X simulation.

Every file of the design description is copied to OUTPUT, and in MODULE the
assignment to REGISTER inside its `if (!reset_n)` branch is deleted. The file
list of the copy is written to OUTPUT/files.f.
"""
import argparse
import json
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--module", default="mfe_ring_node")
    parser.add_argument("--register", default="state")
    args = parser.parse_args()

    files = json.load(open(args.design))["files"]
    os.makedirs(args.output, exist_ok=True)
    copies = []
    removed = 0
    for path in files:
        lines = open(path).read().splitlines(keepends=True)
        if os.path.basename(path) == f"{args.module}.sv":
            in_reset = False
            kept = []
            for line in lines:
                if re.search(r"if\s*\(\s*!\s*reset_n\s*\)\s*begin", line):
                    in_reset = True
                elif in_reset and re.search(r"\bend\b", line):
                    in_reset = False
                if in_reset and re.match(rf"\s*{re.escape(args.register)}\s*<=", line):
                    removed += 1
                    continue
                kept.append(line)
            lines = kept
        copy = os.path.join(args.output, os.path.basename(path))
        with open(copy, "w") as handle:
            handle.writelines(lines)
        copies.append(copy)

    if removed != 1:
        print(f"{args.module}: {removed} reset assignments to {args.register}, expected 1", file=sys.stderr)
        return 1
    with open(os.path.join(args.output, "files.f"), "w") as handle:
        handle.write("\n".join(copies) + "\n")
    print(f"{args.module}: reset of {args.register} removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
