#!/usr/bin/env python3
"""Draw the tile's floorplan from a placed or routed DEF, cells coloured by unit."""

import argparse
import collections
import fnmatch
import re

import klayout.db as db
import klayout.lay as lay

# Each unit lists its instance name patterns. The first match wins.
UNITS = [
    ("link receive", "#1f77b4", ["u_ingress.g_link*"]),
    ("lookup, link choice, table update", "#17becf", ["u_ingress.u_*", "u_ingress.g_table*"]),
    ("buffer write and read", "#2ca02c", ["g_buffer*", "u_ingress.g_pair*"]),
    ("read streams", "#bcbd22", ["u_egress.g_stream*"]),
    ("allocator", "#ff7f0e", ["u_egress.u_allocator*"]),
    ("descriptor queues", "#e377c2", ["u_egress.g_queue*"]),
    ("link transmit, crossbar", "#d62728", ["u_egress.g_link*", "u_egress.u_crossbar*"]),
    ("ring node, registers", "#9467bd", ["u_ring_node*", "u_regs*"]),
]
UNNAMED_COLOUR = "#c8c8c8"
MACRO_COLOUR = "#a0a0a0"
M6_COLOUR = "#dcdcdc"
M7_COLOUR = "#b8b8b8"
BACKGROUND = "#ffffff"
LEGEND_ROW = 4.5
LEGEND_COLUMNS = (0.0, 0.42, 0.78)
LEGEND_COLUMNS_ECO = (0.0, 0.36, 0.63, 0.84)
PHYSICAL_CELLS = re.compile(r"^(FILLER|TAPCELL|DECAP)")

# Nets wider than this (clock, reset, scan enable before buffering) carry no
# unit, so they are left out when unnamed cells take a unit from neighbours.
MAX_NET_PINS = 32


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif name and words[0] == "CLASS" and name not in classes:
                    classes[name] = words[1]
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes, classes


def statements(lines):
    """Join a DEF section's lines into statements that start with '-'."""
    current = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("- "):
            if current:
                yield current
            current = [stripped]
        elif current:
            current.append(stripped)
    if current:
        yield current


def read_def(path):
    """Return units, die box, components, supply stripes and net connections."""
    components = []
    stripes = []
    nets = []
    units = 1000
    die = None
    section = None
    with open(path) as def_file:
        for line in def_file:
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(w) for w in words if w.lstrip("-").isdigit()]
                    die = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif words[0] in ("COMPONENTS", "SPECIALNETS", "NETS"):
                    section = words[0]
                    body = []
                continue
            if line.startswith("END " + section):
                if section == "COMPONENTS":
                    components = [parse_component(s) for s in statements(body)]
                elif section == "SPECIALNETS":
                    stripes = [s for st in statements(body) for s in parse_stripes(st)]
                else:
                    nets = list(parse_connections(body))
                section = None
                continue
            if section == "NETS":
                # Only the connection lines matter, not the routing.
                stripped = line.lstrip()
                if stripped.startswith(("NEW ", "+ ROUTED")):
                    continue
            body.append(line)
    return units, die, components, stripes, nets


def parse_component(statement):
    words = " ".join(statement).split()
    name = words[1].replace("\\", "")
    master = words[2]
    place = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            break
    return name, master, place


def parse_stripes(statement):
    for line in statement:
        match = re.search(r"(?:ROUTED|NEW) (\w+) (\d+) .*STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
        if not match:
            continue
        layer, width = match.group(1), int(match.group(2))
        x1, y1 = int(match.group(3)), int(match.group(4))
        x2 = x1 if match.group(5) == "*" else int(match.group(5))
        y2 = y1 if match.group(6) == "*" else int(match.group(6))
        yield layer, width, x1, y1, x2, y2


def parse_connections(body):
    for statement in statements(body):
        text = " ".join(statement)
        head = text.split(" + ")[0].rstrip(" ;")
        instances = re.findall(r"\( (\S+) \S+ \)", head)
        yield [name.replace("\\", "") for name in instances if name != "PIN"]


def unit_of(name):
    for index, (_, _, patterns) in enumerate(UNITS):
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return index
    return None


def assign_units(cells, nets):
    """Name the unit of every cell, and give unnamed cells their neighbours' unit."""
    unit = {name: unit_of(name) for name in cells}
    neighbours = collections.defaultdict(list)
    for pins in nets:
        members = [name for name in pins if name in unit]
        if 2 <= len(members) <= MAX_NET_PINS:
            for name in members:
                neighbours[name].append(members)

    # Grow outward from the named cells one net at a time, so that a cell takes
    # the unit of its nearest named neighbours.
    open_cells = [name for name, found in unit.items() if found is None]
    while open_cells:
        found = {}
        for name in open_cells:
            votes = collections.Counter()
            for members in neighbours[name]:
                for other in members:
                    if other != name and unit[other] is not None:
                        votes[unit[other]] += 1
            if votes:
                found[name] = min(votes, key=lambda u: (-votes[u], u))
        if not found:
            break
        unit.update(found)
        open_cells = [name for name in open_cells if name not in found]
    return unit


def cell_box(x, y, orient, size, units):
    width, height = size[0] * units, size[1] * units
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + round(width), y + round(height))


def add_layer(view, index, colour, fill=True, width=1):
    node = lay.LayerPropertiesNode()
    node.source = f"{index}/0@1"
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = 0 if fill else 1
    node.width = width
    view.insert_layer(view.end_layers(), node)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF, cells and macros")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--added-since", help="a DEF of the start of an ECO: cells not in it are drawn in black")
    parser.add_argument("--groups", help="a pattern such as 'spare_(\\d+)_(\\d+)_': each group of cells that it"
                        " matches is drawn as a black box")
    args = parser.parse_args()

    sizes, classes = read_lef_sizes(args.lef)
    units, die, components, stripes, nets = read_def(args.def_path)

    cells = {}
    macros = []
    for name, master, place in components:
        if place is None or PHYSICAL_CELLS.match(master):
            continue
        box = cell_box(place[0], place[1], place[2], sizes[master], units)
        if classes.get(master) == "BLOCK":
            macros.append(box)
        else:
            cells[name] = box
    strap_count = sum(1 for stripe in stripes if stripe[0] in ("M6", "M7"))
    if die is None or not cells or not macros or not strap_count or not nets:
        raise SystemExit(f"{args.def_path}: die area, cells, macros, M6 and M7 straps or nets missing")
    unit = assign_units(cells, nets)
    start_names = None
    if args.added_since:
        start_names = {name for name, _, _ in read_def(args.added_since)[2]}
    groups = {}
    if args.groups:
        pattern = re.compile(args.groups)
        for name, box in cells.items():
            match = pattern.match(name)
            if match:
                groups[match.group(0)] = groups[match.group(0)] + box if match.group(0) in groups else box
        if not groups:
            raise SystemExit(f"{args.def_path}: no cell matches {args.groups}")

    # layout
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    unnamed_layer = layout.layer(100, 0)
    unit_layers = [layout.layer(index + 1, 0) for index in range(len(UNITS))]
    macro_layer = layout.layer(200, 0)
    m6_layer = layout.layer(206, 0)
    m7_layer = layout.layer(207, 0)
    die_layer = layout.layer(250, 0)
    added_layer = layout.layer(240, 0)

    counts = collections.Counter()
    added = 0
    for name, box in cells.items():
        found = unit[name]
        counts[found] += 1
        top.shapes(unnamed_layer if found is None else unit_layers[found]).insert(box)
        if start_names is not None and name not in start_names:
            # enlarged so that a single cell shows at the picture's scale
            top.shapes(added_layer).insert(box.enlarged(round(0.4 * units), round(0.4 * units)))
            added += 1
    for box in groups.values():
        top.shapes(added_layer).insert(box.enlarged(round(0.8 * units), round(0.8 * units)))
    for box in macros:
        top.shapes(macro_layer).insert(box)
    for layer, width, x1, y1, x2, y2 in stripes:
        if layer not in ("M6", "M7"):
            continue
        box = db.Path([db.Point(x1, y1), db.Point(x2, y2)], width).bbox()
        top.shapes(m6_layer if layer == "M6" else m7_layer).insert(box)
    die_box = db.Box(*die)
    top.shapes(die_layer).insert(die_box)

    # legend
    legend_layer = layout.layer(251, 0)
    row = round(LEGEND_ROW * units)
    swatch = round(0.6 * LEGEND_ROW * units)
    entries = [(label, unit_layers[index]) for index, (label, _, _) in enumerate(UNITS)]
    entries += [("no unit", unnamed_layer), ("SRAM macro", macro_layer),
                ("M6 supply strap", m6_layer), ("M7 supply strap", m7_layer)]
    if start_names is not None:
        entries.append(("ECO cells", added_layer))
    if groups:
        entries.append(("spare group", added_layer))
    columns = LEGEND_COLUMNS if start_names is None and not groups else LEGEND_COLUMNS_ECO
    for index, (label, layer) in enumerate(entries):
        x = die_box.left + round(columns[index // 4] * die_box.width())
        y = die_box.bottom - row * (index % 4 + 1) - row // 2
        top.shapes(layer).insert(db.Box(x, y, x + swatch, y + swatch))
        text = db.Text(label, db.Trans(x + swatch + row // 3, y + swatch // 2))
        text.valign = db.VAlign.VAlignCenter
        top.shapes(legend_layer).insert(text)
    legend_box = db.Box(die_box.left, die_box.bottom - row * 5, die_box.right, die_box.top)

    # view
    view = lay.LayoutView()
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", "3")
    view.show_layout(layout, False)
    view.clear_layers()
    add_layer(view, 100, UNNAMED_COLOUR)
    for index, (_, colour, _) in enumerate(UNITS):
        add_layer(view, index + 1, colour)
    add_layer(view, 200, MACRO_COLOUR)
    add_layer(view, 206, M6_COLOUR)
    add_layer(view, 207, M7_COLOUR)
    add_layer(view, 240, "#000000")
    add_layer(view, 200, "#000000", fill=False, width=2)
    add_layer(view, 250, "#000000", fill=False, width=2)
    add_layer(view, 251, "#000000")
    view.max_hier()

    margin = round(1.0 * units)
    frame = legend_box.enlarged(margin, margin)
    height = round(frame.height() * args.width / frame.width())
    target = db.DBox(frame) * layout.dbu
    view.save_image_with_options(args.out, args.width, height, 0, 3, 0, target, False)

    print(f"picture: {args.out} ({args.width} x {height} px)")
    print(f"macros: {len(macros)}, M6 and M7 straps: {strap_count}")
    named = sum(1 for name in cells if unit_of(name) is not None)
    print(f"cells: {len(cells)}, named in a unit: {named}, unit from neighbours: "
          f"{sum(counts[i] for i in range(len(UNITS))) - named}, no unit: {counts[None]}")
    for index, (label, colour, _) in enumerate(UNITS):
        print(f"  {colour}  {counts[index]:6d}  {label}")
    if start_names is not None:
        print(f"added since {args.added_since}: {added} cells")
    if groups:
        print(f"groups matching {args.groups}: {len(groups)}")


if __name__ == "__main__":
    main()
