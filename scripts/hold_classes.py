#!/usr/bin/env python3
"""Hold buffers of a routed netlist, each counted once, in the class of the first endpoint that it feeds."""
import argparse
import glob
import gzip
import os
import re
import sys
from collections import defaultdict

HOLD_BUFFER = re.compile(r"^hold\d+$")
BUFFER_MASTER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER_MASTER = re.compile(r"^INV\w*_ASAP7_75t_")
SRAM_PIN_GROUPS = {
    "address": {"addr_in", "raddr_in", "waddr_in"},
    "data": {"wd_in", "wdata_in", "wmask_in"},
    "enable": {"ce_in", "we_in", "ren_in", "wen_in"},
}
CLASSES = [
    "scan hop",
    "SRAM address",
    "SRAM data",
    "SRAM enable",
    "flop D",
    "output port",
    "clock gate",
    "from input port",
    "other",
]
ENDPOINT_CLASSES = {"SRAM address", "SRAM data", "SRAM enable", "flop D", "output port", "clock gate"}
LIBRARY_GLOBS = [
    "asap7sc7p5t_*_LVT_SS_nldm_2*.lib*",
    "asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*",
    "asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*",
    "fakeregfile_128x64.lib",
    "fakeram_256x64.lib",
]
TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|(?P<escaped>\\\S+)|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<constant>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(?P<number>\d+)|(?P<symbol>[()\[\]{},;.:=])",
    re.S,
)


class NetlistError(Exception):
    pass


# Liberty: area, pin directions and sequential cells
def read_liberty(paths):
    cells = {}
    cell_start = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)")
    pin_start = re.compile(r"^\s*(pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = cell_start.match(line)
                if match:
                    cell = cells.setdefault(match.group(1), {"area": 0.0, "outputs": set(), "inputs": set(),
                                                             "sequential": False, "clock_pins": set()})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = pin_start.match(line)
                if match:
                    pin = match.group(2)
                    continue
                stripped = line.strip()
                if stripped.startswith("area") and ":" in stripped:
                    cell["area"] = float(stripped.split(":")[1].strip(" ;"))
                elif stripped.startswith("direction") and pin is not None:
                    direction = stripped.split(":")[1].strip(" ;")
                    cell["outputs" if direction == "output" else "inputs"].add(pin)
                elif re.match(r"(ff|latch|memory)\s*\(|clock_gating_integrated_cell", stripped):
                    cell["sequential"] = True
                elif re.match(r"clock\s*:\s*true", stripped) and pin is not None:
                    cell["clock_pins"].add(pin)
    return cells


# structural Verilog
def tokenize(text):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"line {line}: cannot parse {text[position:position + 20]!r}")
        kind = match.lastgroup
        if kind is not None:
            tokens.append((kind, match.group(kind), line))
        line += match.group(0).count("\n")
        position = match.end()
    return tokens


class Statement:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0
        self.line = tokens[0][2]

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def kind(self):
        return self.tokens[self.index][0] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError(f"line {self.line}: statement ends early")
        value = self.tokens[self.index][1]
        if expected is not None and value != expected:
            raise NetlistError(f"line {self.tokens[self.index][2]}: expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def take_name(self):
        if self.kind() not in ("name", "escaped"):
            found = self.peek()
            raise NetlistError(f"line {self.line}: expected a name, found {found!r}")
        value = self.take()
        return value[1:] if value.startswith("\\") else value

    def take_number(self):
        if self.kind() != "number":
            raise NetlistError(f"line {self.line}: expected a number, found {self.peek()!r}")
        return int(self.take())

    def done(self):
        if self.index != len(self.tokens):
            raise NetlistError(f"line {self.line}: unexpected {self.peek()!r}")


def split_statements(tokens):
    statements = []
    current = []
    for token in tokens:
        if token == ("name", "endmodule", token[2]) and not current:
            statements.append([token])
            continue
        current.append(token)
        if token[0] == "symbol" and token[1] == ";":
            statements.append(current[:-1])
            current = []
    if current:
        raise NetlistError(f"line {current[0][2]}: statement without ';'")
    return statements


def read_netlist(path):
    with open(path) as handle:
        tokens = tokenize(handle.read())
    ranges = {}
    ports = {}
    instances = {}
    aliases = []
    modules = 0

    def bits_of(name):
        if name in ranges:
            msb, lsb = ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def reference(statement):
        if statement.kind() == "constant":
            return [None]
        name = statement.take_name()
        if statement.peek() == "[":
            statement.take("[")
            high = statement.take_number()
            if statement.peek() == ":":
                statement.take(":")
                low = statement.take_number()
                statement.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            statement.take("]")
            return [f"{name}[{high}]"]
        return bits_of(name)

    def expression(statement):
        if statement.peek() == "{":
            statement.take("{")
            bits = []
            while True:
                if statement.kind() == "constant":
                    statement.take()
                    bits.append(None)
                else:
                    bits.extend(reference(statement))
                if statement.peek() == ",":
                    statement.take(",")
                    continue
                statement.take("}")
                return bits
        if statement.kind() == "constant":
            statement.take()
            return [None]
        return reference(statement)

    for words in split_statements(tokens):
        if not words:
            continue
        statement = Statement(words)
        keyword = statement.peek()
        if keyword == "module":
            statement.take()
            statement.take_name()
            statement.take("(")
            while statement.peek() != ")":
                statement.take_name()
                if statement.peek() == ",":
                    statement.take(",")
            statement.take(")")
            statement.done()
            modules += 1
        elif keyword == "endmodule":
            statement.take()
            statement.done()
        elif keyword in ("input", "output", "inout", "wire"):
            statement.take()
            span = None
            if statement.peek() == "[":
                statement.take("[")
                msb = statement.take_number()
                statement.take(":")
                lsb = statement.take_number()
                statement.take("]")
                span = (msb, lsb)
            while True:
                name = statement.take_name()
                if span is not None:
                    ranges[name] = span
                if keyword != "wire":
                    for bit in bits_of(name):
                        ports[bit] = keyword
                if statement.peek() != ",":
                    break
                statement.take(",")
            statement.done()
        elif keyword == "assign":
            statement.take()
            left = reference(statement)
            statement.take("=")
            right = expression(statement)
            statement.done()
            if len(left) != len(right):
                raise NetlistError(f"line {statement.line}: assign widths differ")
            aliases.extend(zip(left, right))
        elif statement.kind() in ("name", "escaped"):
            master = statement.take_name()
            name = statement.take_name()
            statement.take("(")
            pins = {}
            while statement.peek() != ")":
                statement.take(".")
                pin = statement.take_name()
                statement.take("(")
                bits = [] if statement.peek() == ")" else expression(statement)
                statement.take(")")
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                if statement.peek() == ",":
                    statement.take(",")
                elif statement.peek() != ")":
                    raise NetlistError(f"line {statement.line}: expected ',' or ')' after pin {pin}")
            statement.take(")")
            statement.done()
            if name in instances:
                raise NetlistError(f"line {statement.line}: instance {name} given twice")
            instances[name] = (master, pins)
        else:
            raise NetlistError(f"line {statement.line}: cannot parse a statement that starts with {keyword!r}")
    if modules != 1:
        raise NetlistError(f"expected one module, found {modules}")
    return ports, instances, aliases


# connectivity
class Design:
    def __init__(self, ports, instances, aliases, library):
        self.ports = ports
        self.instances = instances
        self.library = library
        self.canonical = {}
        for left, right in aliases:
            if right is None:
                continue
            self.canonical[left] = self.find(right)
        self.drivers = {}
        self.loads = defaultdict(list)
        # Taps and fillers have no timing view and must connect nothing.
        missing = sorted({master for master, pins in instances.values() if master not in library and pins})
        if missing:
            raise NetlistError(f"no Liberty cell for {', '.join(missing[:5])}")
        for name, (master, pins) in instances.items():
            if master not in library:
                continue
            cell = library[master]
            for pin, net in pins.items():
                if net is None:
                    continue
                net = self.find(net)
                if pin.split("[")[0] in cell["outputs"]:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.output_ports = defaultdict(list)
        for bit, kind in ports.items():
            if kind == "output":
                self.output_ports[self.find(bit)].append(bit)
        self.output_nets = set(self.output_ports)
        self.input_nets = {self.find(bit) for bit, kind in ports.items() if kind == "input"}

    def find(self, net):
        while net in self.canonical:
            net = self.canonical[net]
        return net

    def master(self, name):
        return self.instances[name][0]

    def cell(self, name):
        return self.library[self.master(name)]

    def output_nets_of(self, name):
        master, pins = self.instances[name]
        outputs = self.library[master]["outputs"]
        return [self.find(net) for pin, net in pins.items() if net is not None and pin.split("[")[0] in outputs]

    def input_net(self, name, pin):
        net = self.instances[name][1].get(pin)
        return None if net is None else self.find(net)

    def is_flop(self, name):
        cell = self.cell(name)
        return cell["sequential"] and not self.is_sram(name)

    def is_sram(self, name):
        return self.master(name).startswith(("fakeram", "fakeregfile"))


def is_hold(name):
    return HOLD_BUFFER.match(name) is not None


def is_buffer(design, name):
    master, pins = design.instances[name]
    return (BUFFER_MASTER.match(master) is not None and master in design.library
            and pins.get("A") is not None and len(design.output_nets_of(name)) == 1)


def endpoint_kind(design, name, pin):
    base = pin.split("[")[0]
    if design.is_sram(name):
        for group, names in SRAM_PIN_GROUPS.items():
            if base in names:
                return f"SRAM {group}"
        return "SRAM other"
    if design.master(name).startswith("ICG"):
        return "clock gate"
    if design.is_flop(name):
        if base == "SI":
            return "scan SI"
        if base == "D":
            return "flop D"
        return f"flop {base}"
    return None


def loads_in_order(design, net):
    loads = [(name, pin) for name, pin in design.loads.get(net, [])]
    loads += [(port, "") for port in design.output_ports.get(net, [])]
    return sorted(loads)


def first_endpoint(design, buffer, depth_limit):
    """First endpoint behind a hold buffer, as (instance or port, pin, kind, logic cells passed)."""
    seen = set()

    def walk(net, depth, beyond):
        if net in seen:
            return None
        seen.add(net)
        for name, pin in loads_in_order(design, net):
            if not pin:
                return name, "", "output port", depth
            if is_hold(name):
                for output in design.output_nets_of(name):
                    found = walk(output, depth, beyond)
                    if found:
                        return found
                continue
            kind = endpoint_kind(design, name, pin)
            if kind is not None:
                return name, pin, kind, depth
            beyond.extend(design.output_nets_of(name))
        return None

    # Logic is crossed only when no endpoint lies behind fewer logic cells.
    frontier = design.output_nets_of(buffer)
    for depth in range(depth_limit + 1):
        beyond = []
        for net in frontier:
            found = walk(net, depth, beyond)
            if found:
                return found
        frontier = beyond
    return None, "", f"no endpoint within {depth_limit} logic cells", depth_limit


def source_of(design, net):
    """The launch point of a net, looking back through buffers, inverters and the scan-out gate."""
    passed = set()
    while True:
        if net in design.input_nets:
            return "input port", net
        driver = design.drivers.get(net)
        if driver is None:
            return "undriven", net
        name, pin = driver
        master = design.master(name)
        if design.is_flop(name):
            return "flop", name
        if design.is_sram(name):
            return "SRAM", name
        if not (BUFFER_MASTER.match(master) or INVERTER_MASTER.match(master) or name.startswith("scan_out_gate_")):
            return "logic", name
        if name in passed:
            raise NetlistError(f"{name} lies in a loop of buffers")
        passed.add(name)
        net = design.input_net(name, "A")


def logic_depth(design, net, limit):
    """Fewest combinational cells between a launch point and a net, hold buffers not counted."""
    frontier = [net]
    seen = {net}
    for depth in range(limit + 1):
        next_frontier = []
        for current in frontier:
            if current in design.input_nets:
                return depth
            driver = design.drivers.get(current)
            if driver is None:
                continue
            name = driver[0]
            if design.is_flop(name) or design.is_sram(name):
                return depth
            cost_free = is_hold(name)
            master, pins = design.instances[name]
            outputs = design.library[master]["outputs"]
            for pin, input_net in pins.items():
                if input_net is None or pin.split("[")[0] in outputs:
                    continue
                input_net = design.find(input_net)
                if input_net in seen:
                    continue
                seen.add(input_net)
                (frontier if cost_free else next_frontier).append(input_net)
        frontier = next_frontier
    return None


def classify(design, buffer, depth_limit):
    source_kind, source = source_of(design, design.input_net(buffer, "A"))
    endpoint = first_endpoint(design, buffer, depth_limit)
    kind = endpoint[2]
    if source_kind == "input port":
        label = "from input port"
    elif kind == "scan SI":
        label = "scan hop" if source_kind == "flop" else "other"
    elif kind in ENDPOINT_CLASSES:
        label = kind
    else:
        label = "other"
    return label, (source_kind, source), endpoint


def parse_limit(text):
    label, separator, value = text.rpartition("=")
    label = label.strip()
    if not separator or label not in CLASSES or not value.strip().isdigit():
        raise ValueError(f"--limit {text!r}: expected CLASS=N with CLASS one of {', '.join(CLASSES)}")
    return label, int(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                              "platforms/asap7/lib/NLDM"))
    parser.add_argument("--depth", type=int, default=4, help="logic cells followed to find an endpoint")
    parser.add_argument("--limit", action="append", default=[], metavar="CLASS=N",
                        help="most hold buffers allowed in a class (repeatable)")
    parser.add_argument("--list", help="write one line per hold buffer to this file")
    arguments = parser.parse_args()

    limits = {}
    for text in arguments.limit:
        try:
            label, value = parse_limit(text)
        except ValueError as error:
            print(f"FAIL: {error}")
            return 2
        limits[label] = value

    paths = []
    for pattern in LIBRARY_GLOBS:
        found = sorted(glob.glob(os.path.join(arguments.liberty_dir, pattern)))
        if not found:
            print(f"FAIL: no Liberty file {pattern} in {arguments.liberty_dir}")
            return 2
        paths.extend(found)
    library = read_liberty(paths)

    buffers = defaultdict(int)
    area = defaultdict(float)
    behind_logic = defaultdict(int)
    endpoint_sets = defaultdict(set)
    depths = defaultdict(lambda: defaultdict(int))
    sources = defaultdict(lambda: defaultdict(int))
    other_kinds = defaultdict(int)
    port_groups = defaultdict(int)
    masters = defaultdict(int)
    unclassed = []
    rows = []
    try:
        ports, instances, aliases = read_netlist(arguments.netlist)
        design = Design(ports, instances, aliases, library)
        holds = sorted((name for name in instances if is_hold(name)), key=lambda name: int(name[4:]))
        for buffer in holds:
            if not is_buffer(design, buffer):
                unclassed.append(buffer)
                continue
            label, (source_kind, source), (name, pin, kind, depth) = classify(design, buffer, arguments.depth)
            buffers[label] += 1
            area[label] += design.cell(buffer)["area"]
            behind_logic[label] += 1 if depth > 0 else 0
            masters[design.master(buffer)] += 1
            sources[label][source_kind] += 1
            if name is not None:
                endpoint_sets[label].add((name, pin))
            if label == "from input port":
                port_groups[(source.split("[")[0], kind)] += 1
            elif label == "other":
                other_kinds[f"{kind} from {source_kind}" if kind == "scan SI" else kind] += 1
            endpoint = "none" if name is None else f"{name}/{pin}" if pin else name
            rows.append((buffer, label, source_kind, source, endpoint, kind, depth))
    except (NetlistError, OSError, RecursionError) as error:
        print(f"FAIL: {arguments.netlist}: {error}")
        return 1

    # logic between the launch point and each endpoint, hold buffers left out
    for label in CLASSES:
        if label in ("scan hop", "from input port"):
            continue
        for name, pin in endpoint_sets[label]:
            if not pin:
                continue
            depth = logic_depth(design, design.input_net(name, pin), 12)
            depths[label]["over 12" if depth is None else depth] += 1

    standard = [name for name, (master, _) in instances.items()
                if master in library and not design.is_sram(name)]
    total_area = sum(library[instances[name][0]]["area"] for name in standard)
    classed = sum(buffers.values())
    hold_area = sum(library[instances[name][0]]["area"] for name in holds if instances[name][0] in library)

    print(f"Netlist {arguments.netlist}")
    print(f"Cells {len(standard)} (area {total_area:.1f} um2, taps and fillers left out), "
          f"hold buffers {len(holds)} ({100.0 * len(holds) / max(1, len(standard)):.1f}%), "
          f"area {hold_area:.1f} um2 ({100.0 * hold_area / max(1e-9, total_area):.1f}%)")
    if not holds:
        print("No hold buffers: no instance is named holdN")
    else:
        print("Hold buffer masters: " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
    print()
    print(f"{'class':<18}{'buffers':>9}{'endpoints':>11}{'area um2':>10}{'share':>8}{'via logic':>11}")
    for label in CLASSES:
        print(f"{label:<18}{buffers[label]:>9}{len(endpoint_sets[label]):>11}{area[label]:>10.1f}"
              f"{100.0 * buffers[label] / max(1, len(holds)):>7.1f}%{behind_logic[label]:>11}")
    print(f"{'total':<18}{classed:>9}{'':>11}{sum(area.values()):>10.1f}")
    print()
    for label in CLASSES:
        if buffers[label]:
            print(f"Sources of {label}: " + ", ".join(f"{kind} {count}" for kind, count in sorted(sources[label].items())))
    for kind, count in sorted(other_kinds.items(), key=lambda item: (-item[1], item[0])):
        print(f"Other, first endpoint {kind}: {count}")
    for (port, kind), count in sorted(port_groups.items()):
        print(f"From input port {port} to {kind}: {count}")
    for label in CLASSES:
        if depths[label]:
            print(f"Logic cells ahead of {label} endpoints: "
                  + ", ".join(f"{depth}: {count}" for depth, count in sorted(depths[label].items(), key=lambda item: str(item[0]).zfill(8))))

    if arguments.list:
        with open(arguments.list, "w") as handle:
            handle.write("buffer\tclass\tsource kind\tsource\tfirst endpoint\tendpoint kind\tlogic cells\n")
            for row in rows:
                handle.write("\t".join(str(field) for field in row) + "\n")

    print()
    failed = False
    if classed == len(holds):
        print(f"PASS classes add up: {classed} of {len(holds)} hold buffers")
    else:
        failed = True
        named = ", ".join(f"{name} ({instances[name][0]})" for name in unclassed[:5])
        print(f"FAIL classes add up to {classed} of {len(holds)} hold buffers, not buffers: {named}")
    for label in CLASSES:
        if label not in limits:
            continue
        if buffers[label] > limits[label]:
            failed = True
            print(f"FAIL {label}: {buffers[label]} hold buffers, above the limit of {limits[label]}")
        else:
            print(f"PASS {label}: {buffers[label]} hold buffers, limit {limits[label]}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
