#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists and the routed netlist.

Registers, macros and ports are matched by name. Every net gets a structural
key (the cell, and the keys of its inputs, back to registers, macros, ports and
constants), so that logic which synthesis built the same way in both netlists
has the same key. A register or macro input, or an output port, whose key
changed has its new cone copied into the routed design, where each input of
the cone that the old netlist already builds is taken from the routed design
instead. The old cones that lose their last load are removed.
"""
import argparse
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

STATEMENT_END = re.compile(r"\)\s*;\s*$")
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+)|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;")
PORT_DECLARATION = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+?)\s*;")
CONSTANT = re.compile(r"^\d*'b([01])$")
FLOP_MASTER = re.compile(r"^DFFHQN(x\d+)_(ASAP7_75t_\w+)$")


def plain(name):
    """A Verilog name without its escape."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def register_base(name):
    """A register's name without the suffix that synthesis gives its cell type."""
    return name.split("$", 1)[0]


def database_name(name):
    """The name as the database keeps it, with bus brackets escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def read_directions(lef_paths):
    directions = defaultdict(dict)
    for path in lef_paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


class Netlist:
    def __init__(self, path, directions):
        self.directions = directions
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.aliases = {}
        self.driver = {}
        self.loads = defaultdict(list)
        statement = []
        header = False
        with open(path) as handle:
            for line in handle:
                if line.lstrip().startswith("module"):
                    header = True
                if header:
                    header = ");" not in line
                    continue
                declaration = PORT_DECLARATION.match(line)
                if declaration and not statement:
                    kind, _, high, low, name = declaration.groups()
                    names = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
                    (self.inputs if kind == "input" else self.outputs).update(names)
                    continue
                assign = ASSIGN.match(line)
                if assign and not statement:
                    self.aliases[plain(assign.group(1))] = plain(assign.group(2))
                    continue
                if not statement:
                    words = line.split()
                    if len(words) < 2 or words[0].startswith(("/*", "//")) or words[0] in ("module", "wire", "endmodule", "input", "output"):
                        continue
                statement.append(line)
                if not STATEMENT_END.search(line):
                    continue
                text = " ".join(statement)
                statement = []
                master, rest = text.split(None, 1)
                name = plain(re.match(r"(\\\S+|\S+)", rest).group(1))
                pins = {pin: plain(net) for pin, net in PIN.findall(text)}
                self.cells[name] = (master, pins)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if not net:
                    continue
                direction = directions.get(master, {}).get(pin)
                if direction is None:
                    raise SystemExit(f"no direction for {master}/{pin}")
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


def function_of(master):
    """The cell's function, without its drive strength and threshold flavour."""
    return re.sub(r"(x\d+(p\d+)?f?)?_ASAP7_75t_\w+$", "", master)


def is_buffer(master):
    return master.startswith(("BUF", "HB"))


def is_state(master):
    """Cells whose outputs end a cone: flops, latches, clock gates, macros."""
    return master.startswith(("DFF", "SDF", "ICG", "DHL", "DLL", "fake", "TIE"))


class Keys:
    """Structural key of each net of a netlist, as a small tuple whose gate
    inputs are the numbers of their keys in a table shared by both netlists."""

    table = {}

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    @classmethod
    def number(cls, key):
        return cls.table.setdefault(key, len(cls.table))

    def leaf(self, net):
        """The key of a net that ends a cone, or None for a gate's output."""
        constant = CONSTANT.match(net)
        if constant:
            return ("constant", constant.group(1))
        if net in self.netlist.driver:
            name, pin = self.netlist.driver[net]
            master = self.netlist.cells[name][0]
            if master.startswith("TIEHI"):
                return ("constant", "1")
            if master.startswith("TIELO"):
                return ("constant", "0")
            if is_state(master):
                return ("state", register_base(name), pin)
            return None
        if net in self.netlist.inputs:
            return ("port", net)
        return ("undriven", net)

    def key(self, net):
        net = self.netlist.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = leaf
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            master, pins = self.netlist.cells[name]
            inputs = [(p, self.netlist.resolve(n)) for p, n in sorted(pins.items())
                      if n and self.netlist.directions[master][p] != "OUTPUT"]
            waiting = [n for _, n in inputs if n not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            if is_buffer(master):
                self.memo[current] = self.memo[inputs[0][1]]
            else:
                self.memo[current] = (function_of(master), pin,
                                      tuple((p, self.number(self.memo[n])) for p, n in inputs))
            stack.pop()
        return self.memo[net]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="netlist synthesized from the frozen RTL")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--buffer", action="append", default=[],
                        help="registers (glob) whose new loads hang on one added buffer")
    parser.add_argument("--buffer-master", default="BUFx2_ASAP7_75t_L")
    parser.add_argument("--clock-like", action="append", default=[],
                        help="PATTERN=REPLACEMENT: a new register takes the clock leaf of the old one so named")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--patch", required=True, help="edits for the layout stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--changed", action="append",
                        help="registers (glob) whose cones may have changed; by default every register")
    parser.add_argument("--list-ends", action="store_true", help="list the changed cone ends and stop")
    args = parser.parse_args()

    import fnmatch
    directions = read_directions(args.lef)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    routed = Netlist(args.routed, directions)
    old_keys = Keys(old)
    new_keys = Keys(new)
    routed_keys = Keys(routed)

    old_state = {register_base(name): name for name, (master, _) in old.cells.items()
                     if is_state(master) and not master.startswith("TIE")}
    new_state = {register_base(name): name for name, (master, _) in new.cells.items()
                     if is_state(master) and not master.startswith("TIE")}
    routed_state = {register_base(name): name for name, (master, _) in routed.cells.items()
                        if is_state(master) and not master.startswith("TIE")}

    # keys that the old netlist builds, and the old net that has each
    old_net_of_key = {}
    for net in list(old.driver) + sorted(old.inputs):
        old_net_of_key.setdefault(old_keys.key(net), net)

    # changed cone ends: register and macro inputs, and output ports
    ends = []
    added_registers = []
    for base, name in sorted(new_state.items()):
        master, pins = new.cells[name]
        if master.startswith("TIE"):
            continue
        if base not in old_state:
            added_registers.append(name)
            ends.extend((name, pin, net) for pin, net in sorted(pins.items())
                        if net and directions[master][pin] != "OUTPUT")
            continue
        if args.changed is not None and not any(fnmatch.fnmatchcase(base, pattern) for pattern in args.changed):
            continue
        old_master, old_pins = old.cells[old_state[base]]
        for pin, net in sorted(pins.items()):
            if not net or directions[master][pin] == "OUTPUT":
                continue
            if old_keys.key(old_pins.get(pin, "")) != new_keys.key(net):
                ends.append((name, pin, net))
    removed_registers = sorted(set(old_state) - set(new_state))
    changed_outputs = [] if args.changed is not None else sorted(
        port for port in new.outputs if new_keys.key(port) != old_keys.key(port))
    if removed_registers or changed_outputs:
        raise SystemExit(f"not handled: removed registers {removed_registers[:5]}, changed outputs {changed_outputs[:5]}")

    # Routed net that carries an old net's value. The timing repair of the
    # routed design may have rebuilt logic under the old gate names, so a
    # gate's net is taken only where the routed design still builds it the
    # same way, buffers aside.
    def routed_net(old_net):
        old_net = old.resolve(old_net)
        if old_net in old.inputs:
            return old_net
        name, pin = old.driver[old_net]
        master = old.cells[name][0]
        if is_state(master):
            routed_name = routed_state.get(register_base(name))
        else:
            routed_name = name if name in routed.cells else None
        if routed_name is None:
            return None
        net = routed.cells[routed_name][1].get(pin)
        if not net or routed_keys.key(net) != old_keys.key(old_net):
            return None
        return net

    # copy the cones
    new_cells = {}
    connections = []
    buffers = {}
    net_refs = {}
    boundary = defaultdict(int)
    counter = [0]

    def fresh(kind):
        counter[0] += 1
        return f"{args.prefix}{kind}_{counter[0]}"

    def reference(net):
        """A routed net, or a new one, that carries the new netlist's net."""
        net = new.resolve(net)
        if net in net_refs:
            return net_refs[net]
        key = new_keys.key(net)
        if key[0] == "constant":
            raise SystemExit(f"not handled: constant {key[1]} into the cone at {net}")
        elif key in old_net_of_key and routed_net(old_net_of_key[key]) is not None:
            routed_name = routed_net(old_net_of_key[key])
            driver_name = old.driver.get(old.resolve(old_net_of_key[key]), ("port",))[0]
            base = register_base(driver_name)
            if any(fnmatch.fnmatchcase(base, pattern) for pattern in args.buffer):
                if routed_name not in buffers:
                    buffer_name = fresh("count_buffer")
                    buffer_net = fresh("count_net")
                    buffers[routed_name] = (buffer_name, buffer_net)
                    new_cells[buffer_name] = args.buffer_master
                    connections.append((buffer_name, "A", ("routed", routed_name)))
                    connections.append((buffer_name, "Y", ("new", buffer_net)))
                ref = ("new", buffers[routed_name][1])
            else:
                ref = ("routed", routed_name)
            boundary[key[0] if key[0] in ("state", "port") else "gate"] += 1
        elif key[0] == "state":
            name = new_state[key[1]]
            if name not in added_registers:
                raise SystemExit(f"{name} is in both netlists but not in the routed one")
            ref = ("new", f"{args.prefix}q_{counter[0] + 1}")
            counter[0] += 1
        elif net in new.driver:
            name, pin = new.driver[net]
            master, pins = new.cells[name]
            cell = fresh("cell")
            new_cells[cell] = master
            ref = ("new", fresh("net"))
            net_refs[net] = ref
            connections.append((cell, pin, ref))
            for other_pin, other_net in sorted(pins.items()):
                if not other_net or other_pin == pin:
                    continue
                if directions[master][other_pin] == "OUTPUT":
                    other = new.resolve(other_net)
                    if other not in net_refs:
                        net_refs[other] = ("new", fresh("net"))
                    connections.append((cell, other_pin, net_refs[other]))
                else:
                    connections.append((cell, other_pin, reference(other_net)))
            return ref
        else:
            raise SystemExit(f"cannot carry {net} ({key[0]})")
        net_refs[net] = ref
        return ref

    if args.list_ends:
        for name, pin, net in ends:
            print(f"end {name}/{pin}")
        return 0

    register_edits = []
    for name, pin, net in ends:
        master = new.cells[name][0]
        if pin == "CLK" or master.startswith(("ICG", "fake")):
            if name in added_registers and pin == "CLK":
                continue
            raise SystemExit(f"not handled: changed {name}/{pin}")
        register_edits.append((name, pin, reference(net)))

    # new registers: scan twins, outputs on the nets that the cones read
    flops = []
    for name in added_registers:
        master, pins = new.cells[name]
        match = FLOP_MASTER.match(master)
        if not match:
            raise SystemExit(f"not handled: new {master} {name}")
        output = new.resolve(pins["QN"])
        if output not in net_refs:
            net_refs[output] = ("new", fresh("q"))
        flops.append((name, f"SDFH{match.group(1)}_{match.group(2)}", net_refs[output]))

    # clock leaf of each new register: that of a named old register, which
    # must reach the clock port through buffers alone
    clocks = []
    for name in added_registers:
        base = register_base(name)
        partner = None
        for rule in args.clock_like:
            pattern, replacement = rule.split("=", 1)
            if re.search(pattern, base):
                partner = routed_state.get(re.sub(pattern, replacement, base))
                break
        if partner is None:
            raise SystemExit(f"no clock partner for {name}")
        leaf = routed.cells[partner][1]["CLK"]
        net = leaf
        for _ in range(64):
            if net in routed.inputs:
                break
            driver, _ = routed.driver[net]
            driver_master, driver_pins = routed.cells[driver]
            if not is_buffer(driver_master) and function_of(driver_master) != "INV":
                raise SystemExit(f"clock of {partner} passes {driver_master} {driver}")
            net = driver_pins["A"]
        if net != new.cells[name][1]["CLK"]:
            raise SystemExit(f"{partner} is clocked from {net}, {name} from {new.cells[name][1]['CLK']}")
        clocks.append((name, leaf))

    # old cones that lose their last load
    removed = []
    lost = defaultdict(int)
    for name, pin, _ in register_edits:
        if register_base(name) in routed_state:
            routed_name = routed_state[register_base(name)]
            net = routed.cells[routed_name][1].get(pin)
            if net:
                lost[net] += 1
    pending = list(lost)
    while pending:
        net = pending.pop()
        if net in routed.outputs or net not in routed.driver:
            continue
        if len(routed.loads[net]) > lost[net]:
            continue
        name, pin = routed.driver[net]
        master, pins = routed.cells[name]
        if is_state(master) or name in removed:
            continue
        outputs = [n for p, n in pins.items() if n and directions[master][p] == "OUTPUT"]
        if any(len(routed.loads[n]) > lost[n] or n in routed.outputs for n in outputs):
            continue
        removed.append(name)
        for input_pin, input_net in pins.items():
            if input_net and directions[master][input_pin] != "OUTPUT":
                lost[input_net] += 1
                pending.append(input_net)

    with open(args.patch, "w") as handle:
        handle.write("# Generated by scripts/eco_cones.py: edits for the functional ECO stage\n")
        for name, master in new_cells.items():
            handle.write(f"cell {name} {master}\n")
        for name, master, output in flops:
            handle.write(f"flop {database_name(name)} {master} {output[1]}\n")
        for cell, pin, ref in connections:
            target = ref[1] if ref[0] != "routed" else database_name(ref[1])
            handle.write(f"pin {cell} {pin} {ref[0]} {target}\n")
        for name, pin, ref in register_edits:
            target = ref[1] if ref[0] != "routed" else database_name(ref[1])
            handle.write(f"pin {database_name(name)} {pin} {ref[0]} {target}\n")
        for name, leaf in clocks:
            handle.write(f"clock {database_name(name)} {database_name(leaf)}\n")
        for name in removed:
            handle.write(f"remove {database_name(name)}\n")

    changed = sorted({register_base(name) for name, _, _ in ends} - {register_base(name) for name in added_registers})
    logic = len(new_cells) - len(buffers)
    lines = [
        f"old netlist: {len(old.cells)} cells, new netlist: {len(new.cells)} cells, routed: {len(routed.cells)} cells",
        f"registers added: {len(added_registers)}",
        f"registers with a changed input: {len(changed)}",
        f"cone cells added: {logic}",
        f"count buffers added: {len(buffers)}",
        f"cells added before timing repair: {len(new_cells) + len(flops)}",
        f"cells removed: {len(removed)}",
        f"cone inputs taken from the routed design: "
        + ", ".join(f"{count} {kind}" for kind, count in sorted(boundary.items())),
    ]
    masters = defaultdict(int)
    for master in new_cells.values():
        masters[master] += 1
    lines.append("added cells by type: " + ", ".join(f"{m} {c}" for m, c in sorted(masters.items(), key=lambda x: -x[1])))
    lines.append("changed registers:")
    lines.extend(f"  {name}" for name in changed)
    lines.append("added registers:")
    lines.extend(f"  {name}" for name in added_registers)
    lines.append("removed cells:")
    lines.extend(f"  {name} {routed.cells[name][0]}" for name in removed)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:9]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
