#!/usr/bin/env python3
"""Copies the allocator with a left-out input's count held at zero: a bad input for the allocator sweep.

The drop of every count is limited to counts above zero, as in release 2.3,
so an input that pauses or starts late comes back level with the inputs
that kept sending.
"""
import sys

SOURCE = "rtl/mfe_allocator.sv"
LINE = "    assign lower = (all_served | at_ceiling) & (service[i] != -4'sd7);\n"
HELD = "    assign lower = (all_served | at_ceiling) & (service[i] > 4'sd0);\n"


def main():
    text = open(SOURCE).read()
    if text.count(LINE) != 1:
        sys.exit(f"{SOURCE}: the count's drop is not where the bad input expects it")
    open(sys.argv[1], "w").write(text.replace(LINE, HELD))


if __name__ == "__main__":
    main()
