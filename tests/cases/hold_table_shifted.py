#!/usr/bin/env python3
"""Copy of a sign-off timing table with every hold slack lowered by a given amount."""
import sys

source, target, lower_ps = sys.argv[1], sys.argv[2], float(sys.argv[3])
changed = 0
with open(source) as table, open(target, "w") as copy:
    for line in table:
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 6 and fields[:3] == ["slack", "min", "hold"]:
            fields[4] = f"{float(fields[4]) - lower_ps / 1000.0:.6f}"
            line = "\t".join(fields) + "\n"
            changed += 1
        copy.write(line)
if changed == 0:
    sys.exit(f"{source}: no hold slack")
print(f"{changed} hold slacks lowered by {lower_ps:g} ps")
