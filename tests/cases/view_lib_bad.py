#!/usr/bin/env python3
"""Copies a Liberty model of the tile with the setup tables of rx_data[5] 20 ps too small.

A bad input for the Liberty view check: the model then promises 20 ps more setup
slack at that pin than the routed tile has.
"""
import re
import sys

PIN = "rx_data[5]"
SHIFT = -20.0


def shifted(match):
    values = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) + SHIFT:g}", match.group(2))
    return match.group(1) + values + match.group(3)


def main():
    if len(sys.argv) != 3:
        print("usage: view_lib_bad.py GOOD.lib BAD.lib")
        return 2
    text = open(sys.argv[1]).read()
    pin = re.search(r'^\s*pin\("' + re.escape(PIN) + r'"\) \{\n.*?^    \}\n', text, re.M | re.S)
    if not pin:
        print(f"no pin {PIN} in {sys.argv[1]}")
        return 1
    groups = re.split(r"(?=^\s*timing\(\) \{)", pin.group(0), flags=re.M)
    changed = 0
    for index, group in enumerate(groups):
        if re.search(r"timing_type : setup_rising;", group):
            groups[index], count = re.subn(r"(values\()(.*?)(\);)", shifted, group, flags=re.S)
            changed += count
    if changed == 0:
        print(f"no setup tables at {PIN}")
        return 1
    text = text[:pin.start()] + "".join(groups) + text[pin.end():]
    open(sys.argv[2], "w").write(text)
    print(f"wrote {sys.argv[2]}: {changed} setup tables of {PIN} moved by {SHIFT:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
