#!/usr/bin/env python3
"""Copies the tile's netlist with one XOR gate turned into an XNOR: a bad input for equivalence.

The gate is the first XOR2 of the file, the one named by --instance, or with
--nearest-output the XOR2 fewest registers away from an output port (the
first by name among equals), whose change shows at the pins within a few
cycles. A gate deep inside, such as one on a buffer macro's enables, can
leave the equivalence run without a trace to any port.
"""
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s+([A-Za-z]\w*)\s+(\\\S+|\w+)\s+\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "L", "H"}
REGISTER_INPUTS = {"D", "SI"}


def register_depths(text):
    """Registers between each gate and the nearest output port."""
    driver, inputs, kind = {}, collections.defaultdict(list), {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        kind[name] = cell
        for pin, net in PIN.findall(body):
            net = net.strip()
            if pin in OUTPUT_PINS:
                driver[net] = name
            else:
                inputs[name].append((pin, net))
    aliases = {a.strip(): b.strip() for a, b in re.findall(r"assign\s+(\S+)\s*=\s*(\S+);", text)}
    ports = []
    for match in re.finditer(r"output\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", text):
        if match.group(1):
            high, low = int(match.group(1)), int(match.group(2))
            ports += [f"{match.group(3)}[{bit}]" for bit in range(low, high + 1)]
        else:
            ports.append(match.group(3))
    if not ports:
        raise ValueError("no output port in the netlist")
    depth = {}
    queue = collections.deque((aliases.get(port, port), 0) for port in ports)
    while queue:
        net, level = queue.popleft()
        name = driver.get(net)
        if name is None or depth.get(name, level + 1) <= level:
            continue
        depth[name] = level
        register = kind[name].startswith(("SDF", "DFF"))
        for pin, source in inputs[name]:
            if register and pin in REGISTER_INPUTS:
                queue.append((source, level + 1))
            elif not register:
                queue.appendleft((source, level))
    return depth, kind


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--instance")
    parser.add_argument("--nearest-output", action="store_true")
    args = parser.parse_args()

    text = open(args.netlist).read()
    instance = args.instance
    if args.nearest_output:
        depth, kind = register_depths(text)
        gates = sorted((level, name) for name, level in depth.items() if kind[name].startswith("XOR2"))
        if not gates:
            print(f"no XOR2 gate reaches an output port in {args.netlist}")
            return 1
        level, instance = gates[0]
        print(f"nearest XOR2 to an output port: {instance}, {level} registers away")
    pattern = re.compile(r"^(\s*)XOR2(x[0-9p]+_ASAP7_75t_\w+)\s+(\S+)\s*\(", re.M)
    for match in pattern.finditer(text):
        if instance in (None, match.group(3)):
            break
    else:
        print(f"no XOR2 gate {instance or ''} in {args.netlist}")
        return 1
    text = text[:match.start()] + f"{match.group(1)}XNOR2{match.group(2)} {match.group(3)} (" + text[match.end():]
    open(args.output, "w").write(text)
    print(f"wrote {args.output}: {match.group(3)} is XNOR2{match.group(2)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
