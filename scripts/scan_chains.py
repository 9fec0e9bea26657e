#!/usr/bin/env python3
"""Scan chains of a stitched netlist: length and inversion of each chain, and where the spare flops sit."""
import argparse
import re
import sys

CHAINS = 17
RING_CHAIN = 16
SPARE_FLOP = re.compile(r"spare_\d+_\d+_flop")
CLOCK_GATE = re.compile(r"ICG\w*_ASAP7_75t_")
SCAN_FLOP = re.compile(r"SDFH(x\d+)?_ASAP7_75t_")
BUFFER = re.compile(r"(BUF|HB\d)\w*_ASAP7_75t_")
INVERTER = re.compile(r"INV\w*_ASAP7_75t_")
STITCH_LINE = re.compile(r"^Chain (\d+): (\d+) flops")
PIN = re.compile(r"\.(\w+)\(\s*((?:\\\S+)|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:]
    return text


def read_netlist(path):
    """Returns the scan flops, the buffers and inverters, the assigns and the clock gates."""
    flops = {}
    passes = {}
    assigns = []
    clock_gates = {}
    statement = []
    with open(path) as handle:
        for line in handle:
            match = ASSIGN.match(line)
            if match:
                assigns.append((net_name(match.group(1)), net_name(match.group(2))))
                continue
            if not statement:
                stripped = line.split()
                if len(stripped) < 2 or not re.match(r"\w+_ASAP7_75t_", stripped[0]):
                    continue
            statement.append(line)
            if not line.rstrip().endswith(");"):
                continue
            text = " ".join(statement)
            statement = []
            cell, instance = text.split(None, 2)[:2]
            pins = {pin: net_name(net) for pin, net in PIN.findall(text)}
            if SCAN_FLOP.match(cell):
                flops[instance] = pins
            elif instance.startswith("scan_out_gate_"):
                # the AND gate that holds scan_out low unless scan_en is high
                passes[instance] = (pins.get("A"), pins.get("Y"), False)
            elif BUFFER.match(cell):
                passes[instance] = (pins.get("A"), pins.get("Y"), False)
            elif INVERTER.match(cell):
                passes[instance] = (pins.get("A"), pins.get("Y"), True)
            elif CLOCK_GATE.match(cell):
                clock_gates[instance] = (pins.get("CLK"), pins.get("GCLK"))
    return flops, passes, assigns, clock_gates


def trace(path):
    return trace_chains(read_netlist(path))


def trace_chains(netlist):
    """Returns each chain's flops in shift order and its inversion."""
    flops, passes, assigns, _ = netlist
    scan_loads = {}
    for instance, pins in flops.items():
        scan_loads.setdefault(pins.get("SI"), []).append(instance)
    forward = {}
    for source, sink, inverts in passes.values():
        forward.setdefault(source, []).append((sink, inverts))
    for target, source in assigns:
        forward.setdefault(source, []).append((target, False))

    chains = []
    faults = []
    seen = set()
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        output = f"scan_out[{chain}]"
        order = []
        inversions = 0
        while True:
            # next scan input or the output port, through buffers and inverters
            reached = []
            frontier = [(net, 0)]
            visited = {net}
            while frontier:
                current, parity = frontier.pop()
                if current == output:
                    reached.append((None, parity))
                for instance in scan_loads.get(current, []):
                    reached.append((instance, parity))
                for sink, inverts in forward.get(current, []):
                    if sink not in visited:
                        visited.add(sink)
                        frontier.append((sink, parity ^ inverts))
            if len(reached) != 1:
                names = [instance or output for instance, _ in reached]
                faults.append(f"chain {chain}: net {net} after {len(order)} flops reaches {names or 'nothing'}")
                break
            instance, parity = reached[0]
            inversions += parity
            if instance is None:
                chains.append((chain, order, inversions % 2))
                break
            if instance in seen:
                faults.append(f"chain {chain}: {instance} on a chain twice")
                break
            seen.add(instance)
            order.append(instance)
            inversions += 1
            net = flops[instance].get("QN")
    orphans = sorted(set(flops) - seen)
    if orphans:
        faults.append(f"{len(orphans)} scan flops on no chain, first {orphans[0]}")
    return chains, faults


def spare_flops(netlist, chains):
    """Chain and clock port of every spare flop, and the faults among them."""
    flops, passes, assigns, clock_gates = netlist
    source = {sink: start for start, sink, _ in passes.values()}
    source.update({gated: clock for clock, gated in clock_gates.values()})
    source.update({target: start for target, start in assigns})
    chain_of = {member: chain for chain, order, _ in chains for member in order}
    spares = {}
    faults = []
    for instance in sorted(flops):
        if not SPARE_FLOP.fullmatch(instance):
            continue
        net = flops[instance].get("CLK")
        for _ in range(64):
            if net in ("core_clk", "ring_clk", None):
                break
            net = source.get(net)
        chain = chain_of.get(instance)
        spares[instance] = (chain, net)
        if net not in ("core_clk", "ring_clk"):
            faults.append(f"{instance}: clock not traced to core_clk or ring_clk")
        elif chain is None:
            faults.append(f"{instance}: spare flop on no chain")
        elif (chain == RING_CHAIN) != (net == "ring_clk"):
            faults.append(f"{instance}: clocked from {net} but on chain {chain}")
    if not spares:
        faults.append("no spare flops (spare_<column>_<row>_flop) in the netlist")
    return spares, faults


def read_places(path):
    """Origin of each placed component of a DEF, in um."""
    places = {}
    units = 1000.0
    component = re.compile(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = component.match(line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return places


def stitch_lengths(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = STITCH_LINE.match(line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--stitch-log", help="stitch stage log whose lengths must agree")
    parser.add_argument("--output", help="chain table for the scan testbench")
    parser.add_argument("--def", dest="def_path", help="placed layout: hop lengths and hops between clock leaves")
    args = parser.parse_args()

    netlist = read_netlist(args.netlist)
    traced, faults = trace_chains(netlist)
    spares, spare_faults = spare_flops(netlist, traced)
    faults += spare_faults
    chains = [(chain, len(order), inversion) for chain, order, inversion in traced]
    if args.stitch_log:
        logged = stitch_lengths(args.stitch_log)
        if len(logged) != CHAINS:
            faults.append(f"stitch log lists {len(logged)} chains, not {CHAINS}")
        for chain, length, _ in chains:
            if chain in logged and logged[chain] != length:
                faults.append(f"chain {chain}: {length} flops in the netlist, {logged[chain]} in the stitch log")

    on_chain = {}
    for chain, _ in spares.values():
        on_chain[chain] = on_chain.get(chain, 0) + 1
    for chain, length, inversion in chains:
        print(f"chain {chain:2d}: {length:4d} flops, inversion {inversion}, {on_chain.get(chain, 0)} spare")
    if args.def_path:
        places = read_places(args.def_path)
        flops = netlist[0]
        total_hops = total_leaf_hops = 0
        total_length = 0.0
        for chain, order, _ in traced:
            order = [instance.replace("\\", "") for instance in order]
            missing = [instance for instance in order if instance not in places]
            if missing:
                faults.append(f"chain {chain}: {len(missing)} flops not placed in {args.def_path}, first {missing[0]}")
                continue
            clock = {instance.replace("\\", ""): pins.get("CLK") for instance, pins in flops.items()}
            leaf_hops = sum(1 for first, second in zip(order, order[1:]) if clock[first] != clock[second])
            length = sum(abs(places[first][0] - places[second][0]) + abs(places[first][1] - places[second][1])
                         for first, second in zip(order, order[1:]))
            total_hops += max(0, len(order) - 1)
            total_leaf_hops += leaf_hops
            total_length += length
            print(f"chain {chain:2d}: {leaf_hops} of {len(order) - 1} hops between clock leaves, {length:.0f} um")
        print(f"hops: {total_leaf_hops} of {total_hops} between clock leaves, {total_length:.0f} um from flop to flop")
    clocks = [clock for _, clock in spares.values()]
    print(f"spare flops: {len(spares)}, {clocks.count('core_clk')} on core_clk, {clocks.count('ring_clk')} on ring_clk, "
          f"{on_chain.get(None, 0)} on no chain")
    for fault in faults:
        print(f"FAULT {fault}")
    if faults or len(chains) != CHAINS:
        print("SCAN CHAINS FAIL")
        return 1

    if args.output:
        with open(args.output, "w") as handle:
            handle.write(f"# Generated by scripts/scan_chains.py from {args.netlist}\n")
            for chain, length, inversion in chains:
                handle.write(f"{chain} {length} {inversion}\n")
    print("SCAN CHAINS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
