#!/usr/bin/env python3
"""Hold a placed layout (DEF) and the layout settings to the floorplan and scan targets."""

import argparse
import fnmatch
import glob
import math
import os
import re
import sys

ROWS_BESIDE_MACRO = 14.0
CLOCK_CORNER_REACH = 10.0
EDGE_TOLERANCE = 0.5
ASPECT_RANGE = (1.3, 1.5)
# Timing repair adds cells after the start; above 65 % legalization starts to cost timing.
UTILIZATION_CEILING = 0.65
LINKS = 16
CORE_CHAINS = 16
RING_CHAIN = 16
LAYER_LIMIT = 7
SPARE_MASTERS = {
    "inv0": "INVx2_ASAP7_75t_L", "inv1": "INVx2_ASAP7_75t_L",
    "nand0": "NAND2x1_ASAP7_75t_L", "nand1": "NAND2x1_ASAP7_75t_L",
    "nor0": "NOR2x1_ASAP7_75t_L", "nor1": "NOR2x1_ASAP7_75t_L",
    "aoi22": "AOI22x1_ASAP7_75t_L", "oai22": "OAI22x1_ASAP7_75t_L", "xor2": "XOR2x1_ASAP7_75t_L",
    "buf": "BUFx4_ASAP7_75t_L", "flop": "SDFHx1_ASAP7_75t_L", "tielo": "TIELOx1_ASAP7_75t_L",
}
SPARE_GRID = 8
SPARE_RING_GROUPS = 2
SPARE_REACH = 20.0
SPARE_NAME = re.compile(r"spare_(\d+)_(\d+)_(\w+)")
# masters that need no spare nearby
OUT_OF_REACH = ("TAPCELL", "FILLER", "DECAP")


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}\"")
    return settings


def read_lef(paths):
    """Sizes, pin directions and signal pin boxes of every macro in the LEF files."""
    masters = {}
    layers = set()
    for path in paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and master is None and len(words) == 2:
                    layers.add(words[1])
                elif words[0] == "MACRO":
                    master = {"pins": {}, "boxes": [], "size": (0.0, 0.0)}
                    masters[words[1]] = master
                elif master is not None and words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif master is not None and words[0] == "PIN":
                    pin = words[1]
                    master["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif pin is not None and words[0] == "DIRECTION":
                    master["pins"][pin]["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    master["pins"][pin]["use"] = words[1]
                elif pin is not None and words[0] == "RECT" and master["pins"][pin]["use"] == "SIGNAL":
                    master["boxes"].append(tuple(float(value) for value in words[1:5]))
                elif words[0] == "END" and len(words) == 2:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif master is not None and words[1] in masters and masters[words[1]] is master:
                        master = None
    return masters, layers


def clean(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "layers": set()}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS") and section is None:
                section = words[0]
                statement = []
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section is not None:
                statement.extend(words)
                if statement[-1] == ";":
                    take_statement(design, section, statement)
                    statement = []
    return design


def take_statement(design, section, words):
    if section in ("NETS", "SPECIALNETS", "PINS", "VIAS"):
        for word in words:
            if re.fullmatch(r"[MV]\d+", word):
                design["layers"].add(word)
    if section == "COMPONENTS":
        name, master = clean(words[1]), words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "FIRM"):
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        design["components"][name] = {"master": master, "place": place}
    elif section == "PINS":
        name = clean(words[1])
        pin = {"layer": None, "place": None, "use": "SIGNAL", "direction": None}
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["place"] = (int(words[index + 2]), int(words[index + 3]))
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
        design["pins"][name] = pin
    elif section == "NETS":
        name = clean(words[1])
        connections = []
        index = 2
        while index < len(words) and words[index] != "+":
            if words[index] == "(":
                connections.append((clean(words[index + 1]), words[index + 2]))
                index += 4
            else:
                index += 1
        design["nets"][name] = connections


def macro_pin_side(master):
    """Side of the unrotated macro that holds its signal pins, or None."""
    width, height = master["size"]
    sides = set()
    for x0, y0, x1, y1 in master["boxes"]:
        if x0 <= 0.05:
            sides.add("W")
        elif x1 >= width - 0.05:
            sides.add("E")
        elif y0 <= 0.05:
            sides.add("S")
        elif y1 >= height - 0.05:
            sides.add("N")
    return sides.pop() if len(sides) == 1 else None


TURNED_SIDE = {
    "N": {"W": "W", "E": "E"},
    "FN": {"W": "E", "E": "W"},
    "S": {"W": "E", "E": "W"},
    "FS": {"W": "W", "E": "E"},
}


class Connections:
    """Pins and nets of the DEF, with pin directions from the LEF."""

    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.pin_net = {}
        self.net_loads = {}
        self.port_net = {}
        for net, connections in design["nets"].items():
            for component, pin in connections:
                if component == "PIN":
                    self.port_net[clean(pin)] = net
                else:
                    self.pin_net[(component, pin)] = net
                    self.net_loads.setdefault(net, []).append((component, pin))

    def pins(self, component, direction):
        master = self.masters[self.design["components"][component]["master"]]
        return [pin for pin, data in master["pins"].items()
                if data["direction"] == direction and data["use"] in ("SIGNAL", "CLOCK")]

    def direction(self, component, pin):
        master = self.masters[self.design["components"][component]["master"]]
        return master["pins"].get(pin, {}).get("direction")

    def driver(self, net):
        """The port or the cell output that drives a net."""
        for part, pin in self.design["nets"].get(net, []):
            if part == "PIN" and self.design["pins"].get(clean(pin), {}).get("direction") == "INPUT":
                return part, clean(pin)
        outputs = [(part, pin) for part, pin in self.net_loads.get(net, []) if self.direction(part, pin) == "OUTPUT"]
        return outputs[0] if len(outputs) == 1 else (None, None)

    def single_input(self, component):
        master = self.masters[self.design["components"][component]["master"]]
        inputs = [pin for pin, data in master["pins"].items()
                  if data["direction"] == "INPUT" and data["use"] == "SIGNAL"]
        return inputs[0] if len(inputs) == 1 else None

    def domain(self, component):
        """The clock port at the root of a cell's CLK pin, through the clock tree."""
        net = self.pin_net.get((component, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for part, pin in self.design["nets"][net] if part == "PIN"]
            if ports:
                return clean(ports[0])
            drivers = [(part, pin) for part, pin in self.net_loads.get(net, []) if self.direction(part, pin) == "OUTPUT"]
            if len(drivers) != 1:
                return None
            part = drivers[0][0]
            net = self.pin_net.get((part, "CLK"), self.pin_net.get((part, "A")))
        return None


def trace_chains(connections, scan_flops):
    """Members of each chain in shift order, or None where a chain is broken.

    Chains are traced back from each scan output, through the buffers that
    repair puts on long links.
    """
    chains = {}
    taken = set()
    for chain in range(CORE_CHAINS + 1):
        net = connections.port_net.get(f"scan_out[{chain}]")
        members = []
        while True:
            part, pin = connections.driver(net)
            if part == "PIN":
                if pin != f"scan_in[{chain}]":
                    members = None
                break
            if part in scan_flops and pin == "QN" and part not in taken:
                members.append(part)
                taken.add(part)
                net = connections.pin_net.get((part, "SI"))
            elif part is not None and part not in scan_flops and connections.single_input(part):
                net = connections.pin_net.get((part, connections.single_input(part)))
            elif part is not None and part.startswith("scan_out_gate_"):
                net = connections.pin_net.get((part, "A"))
            else:
                members = None
                break
        chains[chain] = list(reversed(members)) if members else None
    return chains


def cell_box(part, masters, dbu):
    width, height = masters[part["master"]]["size"]
    x, y, orientation = part["place"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / dbu, y / dbu, x / dbu + width, y / dbu + height


def box_centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def overlaps(box, other):
    return box[0] < other[2] - 1e-3 and box[2] > other[0] + 1e-3 and box[1] < other[3] - 1e-3 and box[3] > other[1] + 1e-3


def spare_groups(design):
    """Spare cells by group (column, row) and kind, and the spare_* names that fit no group."""
    groups = {}
    strays = []
    for name in design["components"]:
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.fullmatch(name)
        if not match or match.group(3) not in SPARE_MASTERS \
                or int(match.group(1)) >= SPARE_GRID or int(match.group(2)) >= SPARE_GRID:
            strays.append(name)
            continue
        groups.setdefault((int(match.group(1)), int(match.group(2))), {})[match.group(3)] = name
    return groups, strays


def group_centres(design, masters, groups):
    """Mean of the cell centres of each group, in um."""
    dbu = design["dbu"]
    centres = {}
    for group, cells in groups.items():
        points = [box_centre(cell_box(design["components"][name], masters, dbu))
                  for name in cells.values() if design["components"][name]["place"]]
        if points:
            centres[group] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    return centres


def check_spares(report, design, masters, connections, macros, halo):
    dbu = design["dbu"]
    components = design["components"]
    groups, strays = spare_groups(design)
    label = {group: f"{group[0]}_{group[1]}" for group in groups}

    # count by kind
    kinds = {kind: sum(kind in cells for cells in groups.values()) for kind in SPARE_MASTERS}
    total = sum(kinds.values())
    short = sorted(label[group] for group, cells in groups.items() if len(cells) != len(SPARE_MASTERS))
    wanted = SPARE_GRID * SPARE_GRID
    off = [f"{kind} {count}" for kind, count in kinds.items() if count != wanted]
    passed = not off and not strays and not short and len(groups) == wanted
    report.result("spare count", passed,
                  f"{total} spare cells in {len(groups)} groups"
                  + (f", {wanted} of each of the {len(SPARE_MASTERS)} kinds" if not off else f", off {wanted}: {', '.join(off)}")
                  + (f", {len(short)} groups incomplete, first {short[0]}" if short else "")
                  + (f", {len(strays)} other spare_* cells, first {strays[0]}" if strays else ""))

    # masters
    wrong = sorted((name, components[name]["master"]) for cells in groups.values() for kind, name in cells.items()
                   if components[name]["master"] != SPARE_MASTERS[kind])
    report.result("spare masters", not wrong,
                  f"{len(wrong)} spare cells on another master" + (f", first {wrong[0][0]} ({wrong[0][1]})" if wrong else ""))

    # halos and pin-side zones
    halo_x, halo_y, keepoff = halo
    halos = [(x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y)
             for x0, y0, x1, y1 in (macro["box"] for macro in macros.values())]
    zones = []
    unknown_sides = []
    for name, macro in sorted(macros.items()):
        x0, y0, x1, y1 = macro["box"]
        if macro["pin_side"] == "E":
            zones.append((x1 + halo_x, y0 - halo_y, x1 + halo_x + keepoff, y1 + halo_y))
        elif macro["pin_side"] == "W":
            zones.append((x0 - halo_x - keepoff, y0 - halo_y, x0 - halo_x, y1 + halo_y))
        else:
            unknown_sides.append(name)
    in_halo, in_zone, unplaced = [], [], []
    for cells in groups.values():
        for name in cells.values():
            if components[name]["place"] is None:
                unplaced.append(name)
                continue
            box = cell_box(components[name], masters, dbu)
            if any(overlaps(box, other) for other in halos):
                in_halo.append(name)
            elif any(overlaps(box, other) for other in zones):
                in_zone.append(name)
    faults = sorted(in_halo + in_zone + unplaced)
    report.result("spare keep-outs", not faults and not unknown_sides,
                  f"{len(in_halo)} spare cells in a macro halo, {len(in_zone)} in a pin-side zone, {len(unplaced)} unplaced"
                  + (f", first {faults[0]}" if faults else "")
                  + (f", no pin side known for {', '.join(unknown_sides)}" if unknown_sides else ""))

    # clock domains; the ring groups are the nearest to the ring node
    centres = group_centres(design, masters, groups)
    ring_points = [box_centre(cell_box(part, masters, dbu)) for name, part in components.items()
                   if name.startswith("u_ring_node.") and part["place"]]
    flops = {group: cells["flop"] for group, cells in groups.items() if "flop" in cells and group in centres}
    if not ring_points or not flops:
        report.result("spare domains", False, f"{len(ring_points)} u_ring_node cells and {len(flops)} spare flops placed")
    else:
        ring_x = sum(x for x, _ in ring_points) / len(ring_points)
        ring_y = sum(y for _, y in ring_points) / len(ring_points)
        nearest = sorted((math.hypot(centres[group][0] - ring_x, centres[group][1] - ring_y), group) for group in flops)
        ring_groups = {group for _, group in nearest[:SPARE_RING_GROUPS]}
        domains = {group: connections.domain(flop) for group, flop in flops.items()}
        astray = sorted(label[group] for group, domain in domains.items()
                        if domain != ("ring_clk" if group in ring_groups else "core_clk"))
        counts = {clock: sum(domain == clock for domain in domains.values()) for clock in ("core_clk", "ring_clk")}
        near = ", ".join(f"{label[group]} {distance:.1f} um" for distance, group in nearest[:SPARE_RING_GROUPS + 1])
        report.result("spare domains", not astray and counts["ring_clk"] == SPARE_RING_GROUPS,
                      f"{counts['core_clk']} flops on core_clk, {counts['ring_clk']} on ring_clk; "
                      f"groups nearest the ring node at ({ring_x:.1f}, {ring_y:.1f}) um: {near}"
                      + (f"; {len(astray)} on the wrong clock, first group {astray[0]}" if astray else ""))

    # reach from every standard cell to the nearest group
    points = list(centres.items())
    worst = (0.0, None, None, None)
    beyond = 0
    unplaced = 0
    for name, part in components.items():
        if name in macros or part["master"].startswith(OUT_OF_REACH):
            continue
        if part["place"] is None or not points:
            unplaced += 1
            continue
        x, y = box_centre(cell_box(part, masters, dbu))
        distance, group = min((math.hypot(x - gx, y - gy), group) for group, (gx, gy) in points)
        if distance > SPARE_REACH:
            beyond += 1
        if distance > worst[0]:
            worst = (distance, name, (x, y), group)
    distance, name, where, group = worst
    if name is None:
        detail = "no cell measured"
    else:
        detail = (f"worst {distance:.2f} um (limit {SPARE_REACH:.0f}), {name} at ({where[0]:.2f}, {where[1]:.2f}) "
                  f"from group {label[group]}, {beyond} cells beyond the limit")
    report.result("spare reach", beyond == 0 and unplaced == 0 and name is not None,
                  detail + (f", {unplaced} cells unplaced" if unplaced else ""))

    # inputs on the group's tie net, gate outputs open
    loose, foreign, driven = [], [], []
    for group, cells in sorted(groups.items()):
        tie = f"spare_{label[group]}_tie"
        expected = set()
        for kind, name in cells.items():
            if kind == "tielo":
                expected.add((name, "L"))
            elif kind == "flop":
                expected.add((name, "D"))
            else:
                expected.update((name, pin) for pin in connections.pins(name, "INPUT"))
                driven.extend(f"{name}/{pin}" for pin in connections.pins(name, "OUTPUT")
                              if (name, pin) in connections.pin_net)
        present = set(design["nets"].get(tie, []))
        loose.extend(f"{name}/{pin} on {connections.pin_net.get((name, pin), 'no net')}"
                     for name, pin in sorted(expected - present))
        foreign.extend(f"{name}/{pin} on {tie}" for name, pin in sorted(present - expected))
    report.result("spare ties", not loose and not foreign,
                  f"{len(groups)} groups, {len(loose)} inputs off their tie net, {len(foreign)} other pins on a tie net"
                  + (f", first {(loose + foreign)[0]}" if loose or foreign else ""))
    report.result("spare outputs", not driven,
                  f"{len(driven)} spare gate outputs connected" + (f", first {driven[0]}" if driven else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--platform", required=True, help="kit platform folder with lef/")
    arguments = parser.parse_args()

    report = Report()
    for path in (arguments.def_file, arguments.settings, arguments.lef):
        if not os.path.isfile(path):
            print(f"FAIL inputs: {path} is missing")
            return 1

    settings = read_settings(arguments.settings)
    needed = ["macro_halo_x", "macro_halo_y", "row_height", "start_utilization", "buffer_master",
              "table_master", "scan_flop_prefix", "synchronizer_first_stage", "max_routing_layer",
              "pin_side_keepoff"]
    missing = [key for key in needed if key not in settings]
    if missing:
        print(f"FAIL settings: {', '.join(missing)} not set")
        return 1
    halo_x = float(settings["macro_halo_x"])
    halo_y = float(settings["macro_halo_y"])
    row_height = float(settings["row_height"])
    site_width = float(settings["site_width"])

    cell_lefs = sorted(glob.glob(os.path.join(arguments.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    macro_lefs = [os.path.join(arguments.platform, "lef", settings[key] + ".lef")
                  for key in ("buffer_master", "table_master")]
    masters, _ = read_lef(cell_lefs + macro_lefs)
    _, tech_layers = read_lef([arguments.lef])
    design = read_def(arguments.def_file)
    if "die" not in design or "dbu" not in design or not design["rows"] or not design["components"]:
        print("FAIL inputs: the DEF lacks a die, units, rows or components")
        return 1
    dbu = design["dbu"]
    unknown = sorted({part["master"] for part in design["components"].values()} - set(masters))
    if unknown:
        print(f"FAIL inputs: no LEF for {', '.join(unknown[:5])}")
        return 1

    # core and utilization
    die = [value / dbu for value in design["die"]]
    core = [min(row[0] for row in design["rows"]) / dbu, min(row[1] for row in design["rows"]) / dbu,
            max(row[0] + row[2] * row[3] for row in design["rows"]) / dbu,
            max(row[1] for row in design["rows"]) / dbu + row_height]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    aspect = core_width / core_height
    report.result("aspect", ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1],
                  f"core {core_width:.2f} x {core_height:.2f} um, {aspect:.2f}:1")
    # Fill cells are left out, as in the sign-off's utilization.
    area = 0.0
    for part in design["components"].values():
        if part["master"].startswith("FILLER"):
            continue
        width, height = masters[part["master"]]["size"]
        area += width * height
    utilization = area / (core_width * core_height)
    start = float(settings["start_utilization"])
    report.result("utilization", start - 0.02 <= utilization <= UTILIZATION_CEILING,
                  f"{100 * utilization:.1f} % of the core (start {100 * start:.0f} %, ceiling {100 * UTILIZATION_CEILING:.0f} %)")

    # macros
    macros = {}
    for name, part in design["components"].items():
        master = masters[part["master"]]
        if part["master"] not in (settings["buffer_master"], settings["table_master"]):
            continue
        if part["place"] is None:
            report.result("macro placed", False, f"{name} is not placed")
            continue
        x, y, orientation = part["place"]
        width, height = master["size"]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros[name] = {"box": (x / dbu, y / dbu, x / dbu + width, y / dbu + height),
                        "orientation": orientation, "master": part["master"],
                        "pin_side": TURNED_SIDE.get(orientation, {}).get(macro_pin_side(master))}
    report.result("macro count", len(macros) == 12, f"{len(macros)} macros placed")

    intruders = []
    for name, part in design["components"].items():
        if name in macros or part["place"] is None or masters[part["master"]]["size"][1] > 2 * row_height:
            continue
        x, y = part["place"][0] / dbu, part["place"][1] / dbu
        width, height = masters[part["master"]]["size"]
        for macro in macros.values():
            x0, y0, x1, y1 = macro["box"]
            if x < x1 + halo_x - 1e-3 and x + width > x0 - halo_x + 1e-3 and \
                    y < y1 + halo_y - 1e-3 and y + height > y0 - halo_y + 1e-3:
                intruders.append(name)
                break
    report.result("keep-out", not intruders,
                  f"{len(intruders)} cells inside a macro halo of {halo_x} x {halo_y} um"
                  + (f", first {intruders[0]}" if intruders else ""))

    def side_gap(name, side):
        """Gap from a macro's west or east side to the next macro or the core edge."""
        x0, y0, x1, y1 = macros[name]["box"]
        gap, neighbour = (x0 - core[0], None) if side == "W" else (core[2] - x1, None)
        for other, macro in macros.items():
            ox0, oy0, ox1, oy1 = macro["box"]
            if other == name or oy1 <= y0 or oy0 >= y1:
                continue
            if side == "W" and ox1 <= x0 + 1e-3 and x0 - ox1 < gap:
                gap, neighbour = x0 - ox1, other
            if side == "E" and ox0 >= x1 - 1e-3 and ox0 - x1 < gap:
                gap, neighbour = ox0 - x1, other
        rows = gap - (2 if neighbour else 1) * halo_x
        return gap, rows

    for name, macro in sorted(macros.items()):
        for side in ("W", "E"):
            gap, rows = side_gap(name, side)
            # Macros set apart by less than two sites count as abutting: the gap
            # that keeps their M4 pins apart holds no row a cell could use.
            flush = gap < 2 * site_width
            report.result("rows beside macros", flush or rows >= ROWS_BESIDE_MACRO - 1e-3,
                          f"{name} {side}: {'flush' if flush else f'{rows:.2f} um of rows'}")
        side = macro["pin_side"]
        if side is None:
            report.result("macro orientation", False, f"{name} is turned ({macro['orientation']})")
            continue
        gap, rows = side_gap(name, side)
        wanted = "E" if macro["master"] == settings["buffer_master"] else side
        report.result("macro orientation", side == wanted and rows >= ROWS_BESIDE_MACRO - 1e-3,
                      f"{name} pins face {side} onto {rows:.2f} um of rows")
        if macro["master"] == settings["table_master"]:
            report.result("table row flush north", core[3] - macro["box"][3] < row_height,
                          f"{name} top {core[3] - macro['box'][3]:.3f} um under the core edge")

    # pins
    link_spans = {("W", link): [] for link in range(LINKS)}
    link_spans.update({("E", link): [] for link in range(LINKS)})
    misplaced = 0
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["place"] is None:
            report.result("pin sides", False, f"{name} is not placed")
            misplaced += 1
            continue
        x, y = pin["place"][0] / dbu, pin["place"][1] / dbu
        edge = ("W" if x <= die[0] + EDGE_TOLERANCE else "E" if x >= die[2] - EDGE_TOLERANCE
                else "S" if y <= die[1] + EDGE_TOLERANCE else "N" if y >= die[3] - EDGE_TOLERANCE else "inside")
        base = re.sub(r"\[\d+\]$", "", name)
        bit = int(re.search(r"\[(\d+)\]$", name).group(1)) if "[" in name else 0
        if base in ("rx_valid", "rx_sop", "rx_data", "rx_credit", "tx_valid", "tx_sop", "tx_data", "tx_credit"):
            wanted, layers = ("W" if base.startswith("rx") else "E"), ("M4", "M6")
            link = bit // 32 if base.endswith("data") else bit
            link_spans[(wanted, link)].append(y)
        elif base.startswith("ring_") or base == "tile_id":
            wanted, layers = "N", ("M5", "M7")
        elif base in ("core_clk", "core_rst_n"):
            wanted, layers = "S", None
            reach = math.hypot(x - die[0], y - die[1])
            report.result("clock corner", reach <= CLOCK_CORNER_REACH,
                          f"{name} {reach:.2f} um from the south-west corner")
        elif base.startswith("scan_") or base == "test_mode":
            wanted, layers = "S", None
        else:
            report.result("pin sides", False, f"{name} has no side rule")
            misplaced += 1
            continue
        if edge != wanted or (layers and pin["layer"] not in layers):
            report.result("pin sides", False, f"{name} on {edge} edge, {pin['layer']} (wanted {wanted}, {layers})")
            misplaced += 1
    report.result("pin sides", misplaced == 0, f"{len(design['pins'])} ports, {misplaced} misplaced")
    for side in ("W", "E"):
        ordered = all(link_spans[(side, link)] and link_spans[(side, link + 1)]
                      and min(link_spans[(side, link)]) > max(link_spans[(side, link + 1)])
                      for link in range(LINKS - 1))
        report.result("link order", ordered, f"{side} edge links 0 to {LINKS - 1} north to south")

    # scan chains
    connections = Connections(design, masters)
    prefix = settings["scan_flop_prefix"]
    scan_flops = {name for name, part in design["components"].items() if part["master"].startswith(prefix)}
    chains = trace_chains(connections, scan_flops)
    on_chain = {member: chain for chain, members in chains.items() if members for member in members}
    lengths = {}
    for chain, members in chains.items():
        if not members:
            report.result("scan chains", False, f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
            continue
        lengths[chain] = len(members)
        domains = {connections.domain(member) for member in members}
        wanted = "ring_clk" if chain == RING_CHAIN else "core_clk"
        report.result("chain domain", domains == {wanted},
                      f"chain {chain}: {len(members)} flops clocked by {', '.join(sorted(str(d) for d in domains))}")
        last = members[-1]
        report.result("chain end", not fnmatch.fnmatchcase(last, settings["synchronizer_first_stage"]),
                      f"chain {chain} ends on {last}")
    core_lengths = [lengths[chain] for chain in range(CORE_CHAINS) if chain in lengths]
    report.result("core chains balanced", len(core_lengths) == CORE_CHAINS and max(core_lengths) - min(core_lengths) <= 1,
                  f"{len(core_lengths)} core chains of {min(core_lengths, default=0)} to {max(core_lengths, default=0)} flops")
    left_off = sorted(scan_flops - set(on_chain))
    report.result("every scan flop on a chain", bool(scan_flops) and not left_off,
                  f"{len(scan_flops)} scan flops, {len(left_off)} off the chains"
                  + (f", first {left_off[0]}" if left_off else ""))

    # spare cells
    spares = [name for name in design["components"] if name.startswith("spare_")]
    if spares:
        halo = (halo_x, halo_y, float(settings["pin_side_keepoff"]))
        check_spares(report, design, masters, connections, macros, halo)
    else:
        report.result("spare count", False, "no spare cells (spare_*) in the layout")

    # routing layers
    too_high = sorted(layer for layer in design["layers"] | tech_layers
                      if re.fullmatch(r"[MV]\d+", layer) and int(layer[1:]) > (LAYER_LIMIT if layer[0] == "M" else LAYER_LIMIT - 1))
    report.result("routing layers", settings["max_routing_layer"] == f"M{LAYER_LIMIT}" and not too_high,
                  f"top routing layer {settings['max_routing_layer']}, layers above M{LAYER_LIMIT}: {', '.join(too_high) or 'none'}")

    print(f"{'FAILED' if report.failures else 'PASSED'}: {report.failures} checks failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
