#!/usr/bin/env python3
"""Share of the M6 and M7 routing tracks that the power straps take, from a DEF.

The share is counted over the whole die, as the limit is: dense straps over
the macros and sparse ones elsewhere average out."""
import argparse
import re
import sys

# preferred direction of each checked layer, and which TRACKS lines run along it
LAYERS = {"M6": "Y", "M7": "X"}


def layer_rules(lef_path):
    """Least width and the spacing that a wire of a given width needs, per layer."""
    rules = {}
    layer = None
    table = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
                rules[layer] = {"width": None, "spacing": None, "table": []}
                table = None
            elif layer and words[0] == "END" and words[1:2] == [layer]:
                layer = None
            elif layer and words[0] == "WIDTH" and rules[layer]["width"] is None and table is None:
                rules[layer]["width"] = float(words[1])
            elif layer and words[0] == "SPACING" and len(words) == 3:
                rules[layer]["spacing"] = float(words[1])
            elif layer and words[0] == "SPACINGTABLE":
                table = rules[layer]["table"]
            elif layer and table is not None and words[0] == "WIDTH":
                numbers = [word for word in words[1:] if word != ";"]
                table.append((float(numbers[0]), float(numbers[-1])))
                if words[-1] == ";":
                    table = None
    return rules


def spacing_for(rule, width):
    spacing = rule["spacing"]
    for least_width, table_spacing in rule["table"]:
        if width >= least_width:
            spacing = max(spacing, table_spacing)
    return spacing


def read_def(def_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    tracks = {}
    for axis, start, count, step, layer in re.findall(
            r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text):
        if LAYERS.get(layer) == axis:
            tracks.setdefault(layer, set()).update(
                int(start) + k * int(step) for k in range(int(count)))
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    if not section:
        raise ValueError("no SPECIALNETS section")
    straps = {layer: [] for layer in LAYERS}
    pattern = re.compile(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (?:STRIPE|DRCFILL) \( (\S+) (\S+) \) \( (\S+) (\S+) \)")
    for layer, width, x0, y0, x1, y1 in pattern.findall(section.group(0)):
        if layer not in LAYERS:
            continue
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
        half = int(width) // 2
        # centre across the tracks, width, and the run along them
        if LAYERS[layer] == "Y" and y0 == y1:
            straps[layer].append((y0, int(width), min(x0, x1) - half, max(x0, x1) + half))
        elif LAYERS[layer] == "X" and x0 == x1:
            straps[layer].append((x0, int(width), min(y0, y1) - half, max(y0, y1) + half))
    return units, die, tracks, straps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--limit", type=float, default=30.0, help="largest share in percent")
    args = parser.parse_args()

    rules = layer_rules(args.lef)
    try:
        units, die, tracks, straps = read_def(args.def_file)
    except (AttributeError, ValueError) as error:
        print(f"FAIL: cannot read {args.def_file}: {error}")
        return 1

    failed = False
    for layer, axis in LAYERS.items():
        layer_tracks = sorted(tracks.get(layer, ()))
        low, high = (die[0], die[2]) if axis == "Y" else (die[1], die[3])
        if not layer_tracks:
            print(f"FAIL: {layer} has no tracks in its preferred direction")
            failed = True
            continue
        if not straps[layer]:
            print(f"FAIL: {layer} has no straps")
            failed = True
            continue
        rule = rules[layer]
        # A track is taken where a wire of least width on it would break the
        # spacing to a supply wire, over the length that the two run together.
        runs = {}
        for centre, width, start, end in straps[layer]:
            reach = width / 2 + spacing_for(rule, width / units) * units + rule["width"] * units / 2
            for track in layer_tracks:
                if abs(track - centre) < reach - 0.5:
                    runs.setdefault(track, []).append((max(start, low), min(end, high)))
        taken = 0
        for intervals in runs.values():
            intervals.sort()
            reach_end = None
            for start, end in intervals:
                if reach_end is None or start > reach_end:
                    taken += end - start
                    reach_end = end
                elif end > reach_end:
                    taken += end - reach_end
                    reach_end = end
        share = 100.0 * taken / (len(layer_tracks) * (high - low))
        verdict = "PASS" if share <= args.limit else "FAIL"
        failed |= share > args.limit
        print(f"{verdict}: {layer} supply wires take {share:.1f}% of its {len(layer_tracks)} tracks "
              f"over the whole die (limit {args.limit:.0f}%), {len(straps[layer])} shapes")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
