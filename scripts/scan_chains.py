#!/usr/bin/env python3
"""Scan chains of a stitched netlist: length and inversion of each chain."""
import argparse
import re
import sys

CHAINS = 17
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
    """Returns the scan flops, the buffers and inverters, and the assigns."""
    flops = {}
    passes = {}
    assigns = []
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
    return flops, passes, assigns


def trace(path):
    """Returns each chain's flops in shift order and its inversion."""
    flops, passes, assigns = read_netlist(path)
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
    args = parser.parse_args()

    traced, faults = trace(args.netlist)
    chains = [(chain, len(order), inversion) for chain, order, inversion in traced]
    if args.stitch_log:
        logged = stitch_lengths(args.stitch_log)
        if len(logged) != CHAINS:
            faults.append(f"stitch log lists {len(logged)} chains, not {CHAINS}")
        for chain, length, _ in chains:
            if chain in logged and logged[chain] != length:
                faults.append(f"chain {chain}: {length} flops in the netlist, {logged[chain]} in the stitch log")

    for chain, length, inversion in chains:
        print(f"chain {chain:2d}: {length:4d} flops, inversion {inversion}")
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
