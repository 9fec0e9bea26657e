#!/usr/bin/env python3
"""Check the M1 rails: stacks at macro back sides and core edges, none and a keep-off at pin sides, none far apart."""

import argparse
import fnmatch
import math
import re
import sys
import time

ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
PATH_KEYWORDS = ("ROUTED", "FIXED", "COVER", "SHIELD")
NET_ATTRIBUTES = ("USE", "SOURCE", "WEIGHT", "VOLTAGE", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP", "PROPERTY")


# geometry

def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def gap(a, b):
    dx = max(0, b[0] - a[2], a[0] - b[2])
    dy = max(0, b[1] - a[3], a[1] - b[3])
    if dx == 0 and dy == 0:
        return 0.0 if not overlaps(a, b) else -1.0
    return math.hypot(dx, dy)


def bounding(rects):
    return (min(r[0] for r in rects), min(r[1] for r in rects),
            max(r[2] for r in rects), max(r[3] for r in rects))


def turn_point(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x),
    }[orient]


def turn_rect(rect, orient):
    x0, y0 = turn_point(rect[0], rect[1], orient)
    x1, y1 = turn_point(rect[2], rect[3], orient)
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def um(value, dbu):
    return f"{value / dbu:.3f}"


class Grid:
    """Spatial hash of boxes, keyed by an extra label such as (net, layer)."""

    def __init__(self, step=2000):
        self.step = step
        self.cells = {}

    def keys(self, box):
        step = self.step
        for gx in range(box[0] // step, box[2] // step + 1):
            for gy in range(box[1] // step, box[3] // step + 1):
                yield gx, gy

    def add(self, label, box, item):
        for key in self.keys(box):
            self.cells.setdefault((label, key), []).append(item)

    def find(self, label, box):
        seen = set()
        for key in self.keys(box):
            for item in self.cells.get((label, key), ()):
                if id(item) not in seen:
                    seen.add(id(item))
                    yield item


# LEF

def lef_lines(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'"[^"]*"', '""', text)
    for line in text.splitlines():
        words = line.split("#", 1)[0].split()
        if words:
            yield words


def generated_via(params, scale):
    """Shapes of a via given by rule parameters (CUTSIZE, CUTSPACING, ENCLOSURE, ROWCOL, ORIGIN, OFFSET)."""
    bottom, cut, top = params["LAYERS"]
    cut_x, cut_y = (round(value * scale) for value in params["CUTSIZE"])
    space_x, space_y = (round(value * scale) for value in params["CUTSPACING"])
    enclosure = [round(value * scale) for value in params["ENCLOSURE"]]
    rows, columns = (int(value) for value in params.get("ROWCOL", (1, 1)))
    origin = [round(value * scale) for value in params.get("ORIGIN", (0, 0))]
    offset = [round(value * scale) for value in params.get("OFFSET", (0, 0, 0, 0))]
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    left, low = -width // 2, -height // 2
    shapes = []
    for row in range(rows):
        for column in range(columns):
            x = left + column * (cut_x + space_x) + origin[0]
            y = low + row * (cut_y + space_y) + origin[1]
            shapes.append((cut, (x, y, x + cut_x, y + cut_y)))
    for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
            (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
        x = origin[0] + shift_x
        y = origin[1] + shift_y
        shapes.append((layer, (left - enclose_x + x, low - enclose_y + y,
                               left + width + enclose_x + x, low + height + enclose_y + y)))
    return shapes


def read_tech_lef(path, dbu, problems):
    """Routing and cut layers in stack order, and the fixed vias, in DEF units."""
    order = []
    vias = {}
    block = None
    via = None
    via_layer = None
    params = None
    scale = None
    for words in lef_lines(path):
        head = words[0]
        if head == "END":
            if block is not None and len(words) > 1 and words[1] == block[1]:
                if block[0] == "VIA" and params:
                    try:
                        vias[block[1]] = generated_via(params, scale)
                    except (KeyError, ValueError) as error:
                        problems.append(f"tech LEF via {block[1]} not parsed: {error}")
                block = None
            continue
        if block is None:
            if head == "LAYER" and len(words) >= 2:
                block = ("LAYER", words[1])
            elif head == "VIA" and len(words) >= 2:
                block = ("VIA", words[1])
                via = vias.setdefault(words[1], [])
                via_layer = None
                params = {}
                scale = dbu
            elif head in ("VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(words) >= 2:
                block = (head, words[1])
            elif head in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                block = (head, head)
            continue
        if block[0] == "LAYER" and head == "TYPE" and len(words) >= 2 and words[1] in ("ROUTING", "CUT"):
            if all(name != block[1] for name, _ in order):
                order.append((block[1], words[1]))
        elif block[0] == "VIA":
            if head == "LAYER":
                via_layer = words[1]
            elif head == "RECT" and via_layer is not None:
                values = [float(value) for value in words[1:5]]
                via.append((via_layer, (round(values[0] * scale), round(values[1] * scale),
                                        round(values[2] * scale), round(values[3] * scale))))
            elif head == "POLYGON" and via_layer is not None:
                values = [float(value) for value in words[1:] if value != ";"]
                xs = [round(value * scale) for value in values[0::2]]
                ys = [round(value * scale) for value in values[1::2]]
                via.append((via_layer, (min(xs), min(ys), max(xs), max(ys))))
            elif head == "LAYERS":
                params["LAYERS"] = words[1:4]
            elif head in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"):
                params[head] = [float(value) for value in words[1:] if value != ";"]
    return order, vias


def read_cell_lefs(paths):
    """Masters with size, origin and pins (direction, use, rectangles), in microns."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        definitions = False
        for words in lef_lines(path):
            head = words[0]
            if head == "PROPERTYDEFINITIONS":
                definitions = True
            elif definitions:
                definitions = words != ["END", "PROPERTYDEFINITIONS"]
            elif head == "MACRO" and len(words) >= 2:
                master = {"size": None, "origin": (0.0, 0.0), "pins": {}}
                masters[words[1]] = master
                master_name = words[1]
            elif master is None:
                continue
            elif head == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == master_name:
                    master = None
            elif head == "SIZE" and pin is None:
                master["size"] = (float(words[1]), float(words[3]))
            elif head == "ORIGIN" and pin is None:
                master["origin"] = (float(words[1]), float(words[2]))
            elif head == "PIN" and len(words) >= 2:
                pin = words[1]
                master["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL", "rects": []}
            elif pin is not None and head == "DIRECTION":
                master["pins"][pin]["direction"] = words[1]
            elif pin is not None and head == "USE":
                master["pins"][pin]["use"] = words[1]
            elif pin is not None and head == "RECT":
                values = [float(value) for value in words[1:] if value not in (";", "MASK")]
                master["pins"][pin]["rects"].append(tuple(values[-4:]))
    return masters


def pin_edge(master):
    """The vertical edge, W or E in the master's own frame, that holds every signal pin."""
    width = master["size"][0]
    origin_x = master["origin"][0]
    edges = set()
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND") or not pin["rects"]:
            continue
        low = min(rect[0] for rect in pin["rects"]) + origin_x
        high = max(rect[2] for rect in pin["rects"]) + origin_x
        if low <= 0.0005:
            edges.add("W")
        elif high >= width - 0.0005:
            edges.add("E")
        else:
            edges.add("-")
    if len(edges) == 1 and "-" not in edges:
        return edges.pop()
    return None


# DEF

class Design:
    def __init__(self):
        self.dbu = None
        self.rows = []
        self.vias = {}
        self.components = {}
        self.rails = []
        self.via_uses = []
        self.clock_nets = []
        self.sections = set()
        self.declared = {}
        self.counted = {}


def read_def(path, problems):
    design = Design()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "UNITS":
                design.dbu = int(words[3])
            elif head == "ROW":
                design.rows.append(words)
            elif head in ("VIAS", "COMPONENTS", "SPECIALNETS", "NETS"):
                design.sections.add(head)
                design.declared[head] = int(words[1])
                reader = {"VIAS": read_vias, "COMPONENTS": read_components,
                          "SPECIALNETS": read_special_nets, "NETS": read_nets}[head]
                design.counted[head] = reader(handle, design, problems)
            elif head in ("PINS", "BLOCKAGES", "REGIONS", "GROUPS", "FILLS", "SCANCHAINS", "PINPROPERTIES",
                          "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "STYLES", "SLOTS", "BEGINEXT"):
                closing = "ENDEXT" if head == "BEGINEXT" else f"END {head}"
                for skipped in handle:
                    if skipped.strip().startswith(closing):
                        break
    return design


def statements(handle, section):
    """Statements of a section as token lists, up to END section."""
    words = []
    for line in handle:
        tokens = line.split()
        if not tokens:
            continue
        if tokens[0] == "END" and len(tokens) > 1 and tokens[1] == section and not words:
            return
        words.extend(tokens)
        if tokens[-1] == ";":
            yield words
            words = []
    raise ValueError(f"no END {section}")


def read_vias(handle, design, problems):
    count = 0
    for words in statements(handle, "VIAS"):
        count += 1
        name = words[1]
        params = {}
        shapes = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "+" and index + 1 < len(words):
                key = words[index + 1]
                index += 2
                values = []
                while index < len(words) and words[index] not in ("+", ";"):
                    values.append(words[index])
                    index += 1
                if key == "RECT":
                    numbers = [int(value) for value in values[1:] if re.fullmatch(r"-?\d+", value)][-4:]
                    shapes.append((values[0], (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                               max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))))
                elif key == "POLYGON":
                    numbers = [int(value) for value in values[1:] if re.fullmatch(r"-?\d+", value)]
                    shapes.append((values[0], (min(numbers[0::2]), min(numbers[1::2]),
                                               max(numbers[0::2]), max(numbers[1::2]))))
                elif key == "LAYERS":
                    params[key] = values
                elif key in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"):
                    params[key] = [float(value) for value in values]
                elif key not in ("VIARULE", "PATTERN"):
                    problems.append(f"DEF via {name}: unknown field {key}")
            else:
                index += 1
        if params:
            try:
                shapes.extend(generated_via(params, 1))
            except (KeyError, ValueError) as error:
                problems.append(f"DEF via {name} not parsed: {error}")
        design.vias[name] = shapes
    return count


def read_components(handle, design, problems):
    count = 0
    for words in statements(handle, "COMPONENTS"):
        count += 1
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                break
        design.components[words[1]] = (words[2], place)
    return count


def read_special_nets(handle, design, problems):
    count = 0
    for words in statements(handle, "SPECIALNETS"):
        count += 1
        net = words[1]
        index = 2
        while index < len(words) and words[index] not in ("+", ";"):
            index += 1
        while index < len(words) and words[index] != ";":
            word = words[index]
            if word == "+" and words[index + 1] in PATH_KEYWORDS:
                index += 3 if words[index + 1] == "SHIELD" else 2
                index = read_wire(words, index, net, design, problems)
            elif word == "NEW":
                index = read_wire(words, index + 1, net, design, problems)
            elif word == "+" and words[index + 1] in NET_ATTRIBUTES + ("RECT", "POLYGON", "VIA"):
                index += 2
                while words[index] not in ("+", ";"):
                    index += 1
            else:
                problems.append(f"special net {net}: unparsed '{' '.join(words[index:index + 8])}'")
                index += 1
                while words[index] not in ("+", ";", "NEW"):
                    index += 1
    return count


def read_wire(words, index, net, design, problems):
    """One wire of a special net from its layer name on; returns the index after it."""
    layer = words[index]
    width = int(words[index + 1])
    index += 2
    shape = None
    while words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
        if words[index + 1] == "SHAPE":
            shape = words[index + 2]
        index += 3
    points = []
    last = None
    while words[index] not in ("NEW", "+", ";"):
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else 0
            last = (x, y)
            points.append((x, y, extension))
            index = close + 1
        elif word == "MASK":
            index += 2
        elif last is None:
            problems.append(f"special net {net}: via {word} before any point")
            index += 1
        else:
            orient = "N"
            repeat = (1, 1, 0, 0)
            index += 1
            if words[index] in ORIENTS:
                orient = words[index]
                index += 1
            if words[index] == "DO":
                repeat = (int(words[index + 1]), int(words[index + 3]), int(words[index + 5]), int(words[index + 6]))
                index += 7
            for step_x in range(repeat[0]):
                for step_y in range(repeat[1]):
                    design.via_uses.append((net, word, last[0] + step_x * repeat[2],
                                            last[1] + step_y * repeat[3], orient))
    if shape == "FOLLOWPIN" and len(points) >= 2:
        for start, end in zip(points, points[1:]):
            if start[1] == end[1]:
                low, high = sorted((start, end))
                design.rails.append((net, layer, start[1], width, low[0] - low[2], high[0] + high[2]))
    return index


def read_nets(handle, design, problems):
    """Connections of the nets marked USE CLOCK; routing lines are skipped unread."""
    count = 0
    connections = None
    use = None
    header = False
    for line in handle:
        text = line.strip()
        if not text:
            continue
        if text.startswith("NEW") and " USE " not in text:
            if text.endswith(";") and connections is not None:
                if use == "CLOCK":
                    design.clock_nets.append((name, connections))
                connections = None
            continue
        words = text.split()
        if words[0] == "END" and len(words) > 1 and words[1] == "NETS":
            if connections is not None:
                problems.append(f"net {name}: no closing ';'")
            return count
        index = 0
        if words[0] == "-":
            count += 1
            name = words[1]
            connections = []
            use = None
            header = True
            index = 2
        elif connections is None:
            problems.append(f"NETS: unparsed line '{text[:60]}'")
            continue
        while index < len(words):
            word = words[index]
            if header and word == "(":
                close = words.index(")", index)
                if words[index + 1] != "PIN":
                    connections.append((words[index + 1], words[index + 2]))
                index = close + 1
                continue
            if word == "+":
                header = False
                if index + 2 < len(words) and words[index + 1] == "USE":
                    use = words[index + 2]
            index += 1
        if words[-1] == ";":
            if use == "CLOCK":
                design.clock_nets.append((name, connections))
            connections = None
    raise ValueError("no END NETS")


# checks

def placed_box(master, place, dbu):
    width = round(master["size"][0] * dbu)
    height = round(master["size"][1] * dbu)
    if place[2] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (place[0], place[1], place[0] + width, place[1] + height)


def drive_strength(master_name):
    match = re.match(r"[A-Za-z0-9]*?x(\d+)", master_name)
    return int(match.group(1)) if match else 0


def merge_rails(rails):
    merged = {}
    for net, layer, y, width, low, high in rails:
        merged.setdefault((net, layer, y, width), []).append([low, high])
    result = []
    for (net, layer, y, width), spans in merged.items():
        spans.sort()
        joined = [spans[0]]
        for low, high in spans[1:]:
            if low <= joined[-1][1]:
                joined[-1][1] = max(joined[-1][1], high)
            else:
                joined.append([low, high])
        for low, high in joined:
            result.append({"net": net, "layer": layer, "y": y, "width": width, "low": low, "high": high,
                           "box": (low, y - width // 2, high, y + width - width // 2)})
    return result


def build_parser():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", action="append", default=[])
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--macros", default="fakeregfile_*,fakeram_*",
                        help="master patterns of the macros, comma separated")
    parser.add_argument("--halo", type=float, default=2.16, help="macro halo in x (um)")
    parser.add_argument("--halo-y", type=float, default=1.08, help="macro halo in y (um)")
    parser.add_argument("--reach", type=float, default=1.0,
                        help="largest distance from a back-side or core-edge rail end to its stack (um)")
    parser.add_argument("--clearance", type=float, default=0.072,
                        help="least distance from a stack's shapes to a macro halo (um)")
    parser.add_argument("--top-layer", default="M6", help="lowest metal a stack must reach")
    parser.add_argument("--rail-layer", help="layer of the followpin rails (default: lowest routing layer)")
    parser.add_argument("--keep-off", type=float, default=3.0,
                        help="depth of the pin-side zone from the halo edge (um)")
    parser.add_argument("--stretch", type=float, default=12.0,
                        help="longest run of a rail between two stacks of its net (um)")
    parser.add_argument("--drive", type=int, default=8, help="drive strength counted as high drive")
    parser.add_argument("--clock-gates", default="ICG*", help="master pattern of clock gates")
    parser.add_argument("--rule1-only", action="store_true",
                        help="skip the pin-side zones, for a grid-only DEF without placed cells")
    parser.add_argument("--all", action="store_true", help="list every failure, not the first 20")
    return parser


def read_inputs(args, problems):
    design = read_def(args.def_file, problems)
    if design.dbu is None:
        problems.append("DEF has no UNITS DISTANCE MICRONS")
        design.dbu = 1000
    for section in ("COMPONENTS", "SPECIALNETS", "NETS"):
        if section not in design.sections:
            problems.append(f"DEF has no {section} section")
        elif design.declared[section] != design.counted[section]:
            problems.append(f"DEF {section}: {design.counted[section]} read, {design.declared[section]} declared")
    order, lef_vias = read_tech_lef(args.tech_lef, design.dbu, problems)
    if not args.cell_lef or not args.macro_lef:
        problems.append("need at least one --cell-lef and one --macro-lef")
    masters = read_cell_lefs(args.cell_lef + args.macro_lef)
    return design, order, lef_vias, masters


def find_macros(args, design, masters, problems):
    dbu = design.dbu
    patterns = [pattern for pattern in args.macros.split(",") if pattern]
    halo_x = round(args.halo * dbu)
    halo_y = round(args.halo_y * dbu)
    macros = []
    for name, (master_name, place) in design.components.items():
        if not any(fnmatch.fnmatchcase(master_name, pattern) for pattern in patterns):
            continue
        master = masters.get(master_name)
        if master is None or master["size"] is None:
            problems.append(f"macro {name}: master {master_name} not in the macro LEFs")
            continue
        if place is None:
            problems.append(f"macro {name} is not placed")
            continue
        if place[2] not in ("N", "S", "FN", "FS"):
            problems.append(f"macro {name}: orientation {place[2]} turns its pin edge off the vertical")
            continue
        edge = pin_edge(master)
        if edge is None:
            problems.append(f"macro {name}: signal pins of {master_name} are not all on one vertical edge")
            continue
        if place[2] in ("FN", "S"):
            edge = "E" if edge == "W" else "W"
        box = placed_box(master, place, dbu)
        macros.append({"name": name.replace("\\", ""), "instance": name, "box": box, "pin_side": edge,
                       "halo": (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)})
    if not macros:
        problems.append(f"no macro matching {args.macros} in the DEF")
    return macros


def find_stacks(design, rails, cut_layers, stack_cuts, lef_vias, problems):
    """Attach to each rail the via stacks whose first cut array sits on it; returns the count of full stacks."""
    via_shapes = {}
    for net, via_name, x, y, orient in design.via_uses:
        if via_name not in via_shapes:
            shapes = design.vias.get(via_name, lef_vias.get(via_name))
            if shapes is None:
                problems.append(f"special net {net}: via {via_name} defined in neither DEF nor tech LEF")
            via_shapes[via_name] = shapes
    grid = Grid()
    for net, via_name, x, y, orient in design.via_uses:
        shapes = via_shapes[via_name]
        if not shapes:
            continue
        placed = []
        for layer, rect in shapes:
            rect = turn_rect(rect, orient) if orient != "N" else rect
            placed.append((layer, (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)))
        use = {"net": net, "via": via_name, "x": x, "y": y, "shapes": placed, "cuts": {}}
        for layer, rect in placed:
            if layer in cut_layers:
                use["cuts"].setdefault(layer, []).append(rect)
        for layer, rects in use["cuts"].items():
            use["cuts"][layer] = bounding(rects)
            grid.add((net, layer), use["cuts"][layer], use)

    first_cut = stack_cuts[0] if stack_cuts else None
    total = 0
    for rail in rails:
        rail["stacks"] = []
        if first_cut is None:
            continue
        for use in grid.find((rail["net"], first_cut), rail["box"]):
            cut_box = use["cuts"][first_cut]
            if not overlaps(cut_box, rail["box"]):
                continue
            # Vias above the top layer at the same place (V6 here) belong to the stack too, so their
            # shapes are held to the halo clearance as well.
            parts = {id(use): use}
            missing = []
            for layer in stack_cuts[1:] + sorted(cut_layers - set(stack_cuts)):
                found = [other for other in grid.find((rail["net"], layer), cut_box)
                         if overlaps(other["cuts"][layer], cut_box)]
                if not found and layer in stack_cuts:
                    missing.append(layer)
                parts.update((id(other), other) for other in found)
            rail["stacks"].append({"x": use["x"], "box": cut_box, "missing": missing, "vias": list(parts.values()),
                                   "shapes": [shape for part in parts.values() for shape in part["shapes"]]})
            if not missing:
                total += 1
    return total


def classify_ends(rails, macros, core, snap):
    ends = []
    for rail in rails:
        for side, x in (("W", rail["low"]), ("E", rail["high"])):
            end = {"rail": rail, "side": side, "x": x, "class": None, "macro": None}
            if core is not None and side == "W" and abs(x - core[0]) <= snap:
                end["class"] = "core west"
            elif core is not None and side == "E" and abs(x - core[1]) <= snap:
                end["class"] = "core east"
            else:
                for macro in macros:
                    halo = macro["halo"]
                    if not halo[1] <= rail["y"] <= halo[3]:
                        continue
                    # A rail's east end meets a halo's west edge, and the other way round.
                    facing = "W" if side == "E" else "E"
                    edge = halo[0] if facing == "W" else halo[2]
                    if abs(x - edge) <= snap:
                        end["macro"] = macro
                        end["class"] = "pin side" if macro["pin_side"] == facing else "back side"
                        break
            ends.append(end)
    return ends


def end_distance(end, stack):
    if end["side"] == "W":
        return max(0, stack["box"][0] - end["x"])
    return max(0, end["x"] - stack["box"][2])


def check_end(args, dbu, end, halos):
    """Sort the rail end's stacks into near, full and passing ones, and word its failure."""
    rail = end["rail"]
    reach = round(args.reach * dbu)
    clearance = args.clearance * dbu
    end["where"] = f"{rail['net']} ({um(end['x'], dbu)}, {um(rail['y'], dbu)})"
    end["near"] = [stack for stack in rail["stacks"] if end_distance(end, stack) <= reach]
    end["full"] = [stack for stack in end["near"] if not stack["missing"]]
    end["passing"] = []
    end["failure"] = None
    if end["class"] == "pin side":
        if end["near"]:
            stack = min(end["near"], key=lambda item: end_distance(end, item))
            end["failure"] = (f"rule3 {end['where']} pin side of {end['macro']['name']}: stack at "
                              f"{end_distance(end, stack) / dbu:.3f} um, in the pin escape")
        return
    if end["class"] is None:
        return
    worst = None
    for stack in end["full"]:
        closest = min(((gap(rect, halo), name, layer) for layer, rect in stack["shapes"]
                       for halo, name in halos), default=(math.inf, None, None))
        if closest[0] >= clearance:
            end["passing"].append(stack)
        elif worst is None or closest[0] > worst[0]:
            worst = closest
    if end["passing"]:
        return
    label = end["class"] if end["macro"] is None else f"back side of {end['macro']['name']}"
    prefix = f"rule1 {end['where']} {label}:"
    if worst is not None:
        amount = "inside" if worst[0] < 0 else f"{worst[0] / dbu:.3f} um from"
        end["failure"] = (f"{prefix} stack within {args.reach:.2f} um has {worst[2]} {amount} "
                          f"the halo of {worst[1]} (needs {args.clearance:.3f} um)")
    elif end["near"]:
        stack = min(end["near"], key=lambda item: end_distance(end, item))
        end["failure"] = (f"{prefix} stack at {end_distance(end, stack) / dbu:.3f} um "
                          f"lacks {', '.join(stack['missing'])}")
    else:
        complete = [end_distance(end, stack) for stack in rail["stacks"] if not stack["missing"]]
        nearest = f"nearest {min(complete) / dbu:.3f} um" if complete else "none on the rail"
        end["failure"] = f"{prefix} no stack within {args.reach:.2f} um ({nearest})"


def stretch_failures(args, dbu, rails):
    """Rule 4: no rail runs further than the longest stretch without a full stack of its net."""
    texts = []
    longest = round(args.stretch * dbu)
    for rail in rails:
        boxes = sorted(stack["box"] for stack in rail["stacks"] if not stack["missing"])
        if not boxes:
            texts.append(f"rule4 {rail['net']} ({um(rail['low'], dbu)} to {um(rail['high'], dbu)}, "
                         f"{um(rail['y'], dbu)}) has no stack")
            continue
        for left, right in zip(boxes, boxes[1:]):
            if right[0] - left[2] > longest:
                texts.append(f"rule4 {rail['net']} ({um(left[2], dbu)} to {um(right[0], dbu)}, {um(rail['y'], dbu)}) "
                             f"runs {(right[0] - left[2]) / dbu:.2f} um without a stack")
    return texts


def pin_side_zones(args, dbu, macros):
    keep_off = round(args.keep_off * dbu)
    zones = []
    for macro in macros:
        halo = macro["halo"]
        if macro["pin_side"] == "W":
            zones.append(((halo[0] - keep_off, halo[1], halo[0], halo[3]), macro))
        else:
            zones.append(((halo[2], halo[1], halo[2] + keep_off, halo[3]), macro))
    return zones


def zone_failures(args, design, masters, macros, zones, problems):
    dbu = design.dbu
    macro_instances = {macro["instance"] for macro in macros}
    clock_drivers = {}
    for net, connections in design.clock_nets:
        for instance, pin in connections:
            if instance in macro_instances:
                continue
            component = design.components.get(instance)
            if component is None:
                problems.append(f"clock net {net}: instance {instance} not in COMPONENTS")
                continue
            master = masters.get(component[0])
            if master is None:
                continue
            if pin not in master["pins"]:
                problems.append(f"clock net {net}: {component[0]} has no pin {pin}")
            elif master["pins"][pin]["direction"] == "OUTPUT":
                clock_drivers.setdefault(instance, net)

    kinds = {}
    for master_name, master in masters.items():
        reasons = []
        if fnmatch.fnmatchcase(master_name, args.clock_gates):
            reasons.append("clock gate")
        drive = drive_strength(master_name)
        # Fillers, taps and decaps carry an x and a number in their names too, so a master
        # counts as high drive only when it has an output.
        drives = any(pin["direction"] == "OUTPUT" for pin in master["pins"].values())
        if drives and drive >= args.drive:
            reasons.append(f"drive {drive}")
        kinds[master_name] = reasons

    unknown = set()
    failures = []
    cells = []
    for instance, (master_name, place) in design.components.items():
        if instance in macro_instances:
            continue
        master = masters.get(master_name)
        if master is None or master["size"] is None:
            unknown.add(master_name)
            continue
        if place is None:
            continue
        reasons = list(kinds[master_name])
        if instance in clock_drivers:
            reasons.insert(0, f"clock buffer of {clock_drivers[instance]}")
        if not reasons:
            continue
        box = placed_box(master, place, dbu)
        for zone, macro in zones:
            if overlaps(box, zone):
                cells.append(instance)
                failures.append(f"rule2 {instance.replace(chr(92), '')} {master_name} "
                                f"({um(place[0], dbu)}, {um(place[1], dbu)}) in the pin-side zone of "
                                f"{macro['name']}: {', '.join(reasons)}")
    for master_name in sorted(unknown):
        problems.append(f"master {master_name} not in the cell or macro LEFs")
    return failures, cells


def analyse(args):
    """Read the inputs and run both rules; every figure the report needs is in the returned dict."""
    problems = []
    result = {"problems": problems, "ends": [], "failures": [], "macros": [], "zones": [], "rails": [],
              "zone_cells": [], "stacks": 0, "stack_cuts": [], "rail_layer": None, "design": None}
    try:
        design, order, lef_vias, masters = read_inputs(args, problems)
    except (OSError, ValueError, IndexError) as error:
        problems.append(f"inputs not read: {error}")
        return result
    dbu = design.dbu
    result["design"] = design

    # layer stack
    metals = [name for name, kind in order if kind == "ROUTING"]
    rail_layer = args.rail_layer or (metals[0] if metals else None)
    stack_cuts = []
    if rail_layer not in metals or args.top_layer not in metals:
        problems.append(f"layers {rail_layer} or {args.top_layer} not routing layers of the tech LEF")
    else:
        names = [name for name, _ in order]
        low, high = names.index(rail_layer), names.index(args.top_layer)
        stack_cuts = [name for name, kind in order[low:high] if kind == "CUT"]
        if not stack_cuts:
            problems.append(f"no cut layer between {rail_layer} and {args.top_layer}")
    cut_layers = {name for name, kind in order if kind == "CUT"}
    result["rail_layer"] = rail_layer
    result["stack_cuts"] = stack_cuts

    # core edges from the rows
    core = None
    snap = 1
    for words in design.rows:
        try:
            x, count_x, step_x = int(words[3]), int(words[7]), int(words[11])
        except (IndexError, ValueError):
            problems.append(f"ROW not parsed: {' '.join(words)}")
            continue
        right = x + max(count_x * step_x, step_x)
        core = (x, right) if core is None else (min(core[0], x), max(core[1], right))
        # Rows start and stop on the site grid, so a rail end may sit up to one site off a halo edge.
        snap = max(snap, step_x)
    if core is None:
        problems.append("DEF has no rows")

    macros = find_macros(args, design, masters, problems)
    rails = [rail for rail in merge_rails(design.rails) if rail["layer"] == rail_layer]
    if not rails:
        problems.append(f"no {rail_layer} followpin rails in SPECIALNETS")
    result["stacks"] = find_stacks(design, rails, cut_layers, stack_cuts, lef_vias, problems)
    ends = classify_ends(rails, macros, core, snap)
    halos = [(macro["halo"], macro["name"]) for macro in macros]
    failures = []
    for end in ends:
        check_end(args, dbu, end, halos)
        if end["class"] is None:
            failures.append(f"unclassified {end['where']}: {end['side']} end at neither a core edge "
                            f"nor a macro halo")
        elif end["failure"]:
            failures.append(end["failure"])
    failures.extend(stretch_failures(args, dbu, rails))
    zones = pin_side_zones(args, dbu, macros)
    zone_cells = []
    if not args.rule1_only:
        macro_instances = {macro["instance"] for macro in macros}
        placed = sum(1 for name, (_, place) in design.components.items()
                     if place is not None and name not in macro_instances)
        if not placed:
            problems.append("no placed standard cells, so the pin-side zones cannot be checked")
        elif not design.clock_nets:
            problems.append("no net marked USE CLOCK, so clock buffers cannot be told")
        zone_texts, zone_cells = zone_failures(args, design, masters, macros, zones, problems)
        failures.extend(zone_texts)
    result.update(ends=ends, failures=failures, macros=macros, zones=zones, rails=rails, zone_cells=zone_cells)
    return result


def main():
    args = build_parser().parse_args()
    started = time.time()
    result = analyse(args)
    problems = result["problems"]
    failures = result["failures"]
    ends = result["ends"]
    design = result["design"]

    # summary
    if design is not None:
        counts = {}
        for end in ends:
            counts[end["class"]] = counts.get(end["class"], 0) + 1
        checked = [end for end in ends if end["class"] in ("core west", "core east", "back side")]
        pin_ends = [end for end in ends if end["class"] == "pin side"]
        rule1 = sum(1 for end in checked if end["failure"])
        rule2 = sum(1 for failure in failures if failure.startswith("rule2"))
        rail_layer = result["rail_layer"]
        print(f"DEF {args.def_file}: {len(result['rails'])} {rail_layer} rails, {len(result['macros'])} macros, "
              f"{len(design.components)} components, {len(design.clock_nets)} clock nets")
        print(f"rail ends: {counts.get('core west', 0)} core west, {counts.get('core east', 0)} core east, "
              f"{counts.get('back side', 0)} macro back side, {counts.get('pin side', 0)} macro pin side, "
              f"{counts.get(None, 0)} unclassified")
        print(f"stacks {rail_layer} to {args.top_layer} ({'-'.join(result['stack_cuts'])}) on the rails: "
              f"{result['stacks']}")
        print(f"rule 1, stack within {args.reach:.2f} um and {args.clearance:.3f} um clear of the halos: "
              f"{len(checked)} back-side and core-edge ends, {sum(1 for end in checked if end['full'])} "
              f"with a stack in reach, {rule1} fail")
        if args.rule1_only:
            print("rule 2 not checked (--rule1-only)")
        else:
            print(f"rule 2, no clock buffer, clock gate or drive >= {args.drive} within {args.keep_off:.2f} um "
                  f"of a pin side: {len(result['zones'])} zones, {rule2} cells fail")
        print(f"rule 3, no stack within {args.reach:.2f} um of a pin-side end: {len(pin_ends)} ends, "
              f"{sum(1 for end in pin_ends if end['failure'])} fail")
        print(f"rule 4, no rail runs over {args.stretch:.2f} um between stacks: {len(result['rails'])} rails, "
              f"{sum(1 for failure in failures if failure.startswith('rule4'))} stretches fail")
        if counts.get(None):
            print(f"unclassified rail ends: {counts[None]}, failed because the check cannot place them")
    for problem in problems:
        print(f"FAIL input: {problem}")
    listed = failures if args.all else failures[:20]
    if listed:
        print(f"failures ({len(listed)} of {len(failures)} listed):")
    for failure in listed:
        print(f"  {failure}")
    print(f"run time {time.time() - started:.1f} s")
    total = len(failures) + len(problems)
    if total:
        print(f"rail-ends FAIL: {total}")
        return 1
    print("rail-ends PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
