#!/usr/bin/env python3
"""Copies the tile's LEF abstract with three faults: a bad input for the LEF view check.

The outline loses 2.16 um of height, rx_valid[3] turns into an output, and the
VDD strap under the south-west bump (a VDD bump at x = 15.84 um) loses its pin
shapes.
"""
import re
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: view_lef_bad.py GOOD.lef BAD.lef")
        return 2
    text = open(sys.argv[1]).read()

    text, sized = re.subn(r"SIZE 211\.68 BY 152\.28 ;", "SIZE 211.68 BY 150.12 ;", text)
    text, flipped = re.subn(r"(PIN rx_valid\[3\]\s+DIRECTION) INPUT ;", r"\1 OUTPUT ;", text)

    pin = re.search(r"^  PIN VDD\n.*?^  END VDD\n", text, re.M | re.S)
    if not pin:
        print("no VDD pin in " + sys.argv[1])
        return 1
    rects = re.findall(r"RECT\s+(\S+) \S+ (\S+) \S+ ;", pin.group(0))
    centres = sorted({(float(x0) + float(x1)) / 2 for x0, x1 in rects}, key=lambda x: abs(x - 15.84))
    removed = centres[0]
    kept = [line for line in pin.group(0).split("\n")
            if not (m := re.search(r"RECT\s+(\S+) \S+ (\S+) \S+ ;", line))
            or abs((float(m.group(1)) + float(m.group(2))) / 2 - removed) > 0.001]
    text = text[:pin.start()] + "\n".join(kept) + text[pin.end():]

    if sized != 1 or flipped != 1 or len(kept) == len(pin.group(0).split("\n")):
        print(f"faults not placed: size {sized}, direction {flipped}, strap at {removed}")
        return 1
    open(sys.argv[2], "w").write(text)
    print(f"wrote {sys.argv[2]}: height 150.12 um, rx_valid[3] OUTPUT, no VDD pin at x = {removed:.3f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
