#!/usr/bin/env python3
"""Bad input for compare_lef_pins.py: a copy of a LEF with one signal pin moved along its edge."""
import sys

source, target, pin_name = sys.argv[1], sys.argv[2], sys.argv[3]
inside = False
moved = False
with open(source) as lef, open(target, "w") as out:
    for line in lef:
        words = line.split()
        if words[:2] == ["PIN", pin_name]:
            inside = True
        elif inside and words and words[0] == "RECT" and not moved:
            x0, y0, x1, y1 = (float(w) for w in words[1:5])
            line = f"        RECT  {x0 + 0.192:g} {y0:g} {x1 + 0.192:g} {y1:g} ;\n"
            moved = True
        elif inside and words[:2] == ["END", pin_name]:
            inside = False
        out.write(line)
if not moved:
    sys.exit(f"no pin {pin_name} in {source}")
