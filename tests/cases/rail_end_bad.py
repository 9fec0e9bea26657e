#!/usr/bin/env python3
"""Break a layout for the rail-end check: drop a back-side rail end's stack, move a clock gate to a pin side."""

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import check_rail_ends as check  # noqa: E402

VIA_LINE = re.compile(r"^\s*NEW\s+\S+\s+0\s+(?:\+\s+SHAPE\s+\S+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*(;?)\s*$")
PLACE = re.compile(r"\+\s+(PLACED|FIXED)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+\S+")


def pick_end(result):
    """A back-side rail end that passes on exactly one stack, which no other rail end relies on."""
    users = {}
    for end in result["ends"]:
        for stack in end["near"]:
            users.setdefault(id(stack), []).append(end)
    candidates = []
    for end in result["ends"]:
        if end["class"] != "back side" or len(end["near"]) != 1 or len(end["passing"]) != 1:
            continue
        if len(users[id(end["passing"][0])]) != 1:
            continue
        candidates.append((end["macro"]["name"], end["rail"]["net"], end["rail"]["y"], end["x"], id(end), end))
    return min(candidates)[-1] if candidates else None


def pick_gate(args, result):
    """A clock gate outside every zone, and a legal row site for it in the middle of one pin-side zone."""
    design = result["design"]
    masters = check.read_cell_lefs(args.cell_lef + args.macro_lef)
    zones = sorted(result["zones"], key=lambda item: item[1]["name"])

    def zones_hit(box):
        return [macro for zone, macro in zones if check.overlaps(box, zone)]

    gates = []
    for instance, (master_name, place) in design.components.items():
        if place is None or not fnmatch.fnmatchcase(master_name, args.clock_gates):
            continue
        box = check.placed_box(masters[master_name], place, design.dbu)
        if not zones_hit(box):
            gates.append((instance, master_name, box))
    if not gates:
        return None
    instance, master_name, box = min(gates)
    width, height = box[2] - box[0], box[3] - box[1]

    for zone, macro in zones:
        middle_x = (zone[0] + zone[2]) // 2 - width // 2
        middle_y = (zone[1] + zone[3]) // 2
        rows = []
        for words in design.rows:
            x, y, orient = int(words[3]), int(words[4]), words[5]
            step = int(words[11])
            right = x + int(words[7]) * step
            if zone[1] <= y and y + height <= zone[3] and x <= middle_x and middle_x + width <= right:
                site_x = x + (middle_x - x) // step * step
                rows.append((abs(y - middle_y), site_x, y, orient))
        for _, site_x, y, orient in sorted(rows):
            target = (site_x, y, site_x + width, y + height)
            if zones_hit(target) == [macro]:
                return instance, master_name, (site_x, y, orient), macro
    return None


def main():
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("good", metavar="GOOD.def")
    parser.add_argument("bad", metavar="BAD.def")
    parser.add_argument("--tech-lef", default="build/tech/tech7.lef")
    parser.add_argument("--cell-lef", action="append")
    parser.add_argument("--macro-lef", action="append")
    parser.add_argument("--stack-only", action="store_true",
                        help="only drop the stack, for a layout without a clock tree (checked with --rule1-only)")
    args = parser.parse_args()
    args.cell_lef = args.cell_lef or [os.path.join(kit, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "SL")]
    args.macro_lef = args.macro_lef or [os.path.join(kit, f"{name}.lef")
                                        for name in ("fakeregfile_128x64", "fakeram_256x64")]
    options = [args.good, "--tech-lef", args.tech_lef]
    for path in args.cell_lef:
        options += ["--cell-lef", path]
    for path in args.macro_lef:
        options += ["--macro-lef", path]
    if args.stack_only:
        options.append("--rule1-only")
    check_args = check.build_parser().parse_args(options)
    args.clock_gates = check_args.clock_gates
    result = check.analyse(check_args)
    if result["problems"]:
        for problem in result["problems"]:
            print(f"{args.good}: {problem}", file=sys.stderr)
        return 1
    dbu = result["design"].dbu

    end = pick_end(result)
    if end is None:
        print(f"{args.good}: no back-side rail end passes on a single stack of its own", file=sys.stderr)
        return 1
    stack = end["passing"][0]
    doomed = {(via["net"], via["via"], via["x"], via["y"]) for via in stack["vias"]}
    instance = master_name = None
    if not args.stack_only:
        gate = pick_gate(args, result)
        if gate is None:
            print(f"{args.good}: no clock gate outside the pin-side zones, or no free row in a zone", file=sys.stderr)
            return 1
        instance, master_name, (gate_x, gate_y, gate_orient), macro = gate

    # copy with the stack's vias left out and the gate moved
    removed = 0
    moved = False
    section = None
    net = None
    with open(args.good) as source, open(args.bad, "w") as target:
        kept = []
        for line in source:
            words = line.split()
            if words and words[0] in ("SPECIALNETS", "COMPONENTS"):
                section = words[0]
            elif words[:1] == ["END"]:
                section = None
            if section == "SPECIALNETS":
                if words[:1] == ["-"]:
                    net = words[1]
                match = VIA_LINE.match(line)
                if match and (net, match.group(3), int(match.group(1)), int(match.group(2))) in doomed:
                    removed += 1
                    if match.group(4):
                        kept[-1] = kept[-1].rstrip("\n") + " ;\n"
                    continue
            elif section == "COMPONENTS" and words[:3] == ["-", instance, master_name]:
                line, count = PLACE.subn(f"+ PLACED ( {gate_x} {gate_y} ) {gate_orient}", line)
                moved = count == 1
            kept.append(line)
            if len(kept) > 1000:
                target.writelines(kept[:-1])
                kept = kept[-1:]
        target.writelines(kept)
    if removed != len(doomed) or not (moved or args.stack_only):
        print(f"{args.bad}: removed {removed} of {len(doomed)} vias, gate moved: {moved}", file=sys.stderr)
        return 1

    # the two failures the check must name
    print(f"rule1 {end['where']} back side of {end['macro']['name']}: no stack within")
    if args.stack_only:
        return 0
    print(f"rule2 {instance.replace(chr(92), '')} {master_name} ({check.um(gate_x, dbu)}, {check.um(gate_y, dbu)}) "
          f"in the pin-side zone of {macro['name']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
