#!/usr/bin/env python3
"""SLVT share of the standard cells in a DEF or Verilog netlist (limit 32%)."""
import re
import sys

LIMIT_PCT = 32.0
CELL = re.compile(r"\b([A-Za-z0-9]+)_ASAP7_75t_(SL|L|R|SRAM)\b")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP", "FILLERxp5")


def count(path):
    counts = {"SL": 0, "L": 0, "R": 0, "SRAM": 0}
    in_components = path.endswith(".def")
    active = not in_components
    with open(path) as handle:
        for line in handle:
            if in_components:
                if line.startswith("COMPONENTS"):
                    active = True
                    continue
                if line.startswith("END COMPONENTS"):
                    break
            if not active:
                continue
            match = CELL.search(line)
            if not match:
                continue
            if match.group(1).startswith(PHYSICAL):
                continue
            counts[match.group(2)] += 1
    return counts


def main():
    if len(sys.argv) != 2:
        print("usage: check_vt.py FILE.def|FILE.v")
        return 2
    counts = count(sys.argv[1])
    total = sum(counts.values())
    if total == 0:
        print("FAIL: no standard cells found")
        return 1
    share = 100.0 * counts["SL"] / total
    print(f"cells {total}: SLVT {counts['SL']}, LVT {counts['L']}, RVT {counts['R']}, SRAM-Vt {counts['SRAM']}")
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"{verdict}: SLVT share {share:.1f}% (limit {LIMIT_PCT:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
