#!/usr/bin/env python3
"""Fail when a GDS holds any shape on the layers the seven-metal stack drops."""
import sys

import klayout.db as kdb

# GDS layer numbers of M8, V7, V8 and M9 in the kit's layer map
DROPPED = {75: "V7", 80: "M8", 85: "V8", 90: "M9"}


def main():
    if len(sys.argv) != 2:
        print("usage: check_stack.py FILE.gds")
        return 2
    layout = kdb.Layout()
    layout.read(sys.argv[1])
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"FAIL: expected one top cell, found {len(tops)}")
        return 1
    top = tops[0]

    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in DROPPED:
            continue
        shapes = 0
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            shapes += 1
            iterator.next()
        if shapes:
            name = f"{DROPPED[info.layer]} ({info.layer}/{info.datatype})"
            found[name] = shapes

    for name, count in sorted(found.items()):
        print(f"FAIL: {count} shapes on {name}")
    if found:
        return 1
    print(f"PASS: no shape on M8, M9, V7 or V8 in {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
