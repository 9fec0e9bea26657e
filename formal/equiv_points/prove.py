#!/usr/bin/env python3
# Next-state proof of the registers under a prefix, netlist against RTL.
#
#   prove.py --rtl RTL.json --netlist NET.json --prefix u_regs. --out DIR
#            [--conflicts N] [--wall S] [--const scan_en=0]
#
# Both designs come from cut.tcl, so every register is an input NAME.q and,
# under the prefix, an output NAME.d. A register of one design meets the
# register of the same name in the other as one shared input, and each pair of
# next states under the prefix is one output of the miter. ABC proves each
# output on its own with a conflict limit. An output that is not proved, a
# register under the prefix without a partner, or a run past the wall time
# fails the check.

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--rtl", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--prefix", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--conflicts", type=int, default=1000000)
parser.add_argument("--wall", type=int, default=900)
parser.add_argument("--const", action="append", default=[])
args = parser.parse_args()

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
constants = {name: int(value) for name, value in (item.split("=") for item in args.const)}


def fail(message):
    print(f"prove.py: {message}", file=sys.stderr)
    sys.exit(1)


# AIG with structural hashing
class Aig:
    def __init__(self):
        self.nodes = [None]
        self.inputs = {}
        self.hashed = {}

    def input(self, key):
        if key not in self.inputs:
            self.nodes.append(("in", key))
            self.inputs[key] = 2 * (len(self.nodes) - 1)
        return self.inputs[key]

    def conj(self, a, b):
        if a > b:
            a, b = b, a
        if a == 0 or a == b ^ 1:
            return 0
        if a == 1 or a == b:
            return b
        if (a, b) not in self.hashed:
            self.nodes.append(("and", a, b))
            self.hashed[(a, b)] = 2 * (len(self.nodes) - 1)
        return self.hashed[(a, b)]

    def xor(self, a, b):
        return self.conj(self.conj(a, b ^ 1) ^ 1, self.conj(a ^ 1, b) ^ 1) ^ 1

    def write(self, path, outputs):
        order = {}
        for index, node in enumerate(self.nodes[1:], 1):
            if node[0] == "in":
                order[index] = len(order) + 1
        inputs = len(order)
        for index, node in enumerate(self.nodes[1:], 1):
            if node[0] == "and":
                order[index] = len(order) + 1

        def remap(lit):
            return 2 * order[lit >> 1] + (lit & 1) if lit > 1 else lit

        ands = [node for node in self.nodes[1:] if node[0] == "and"]
        with open(path, "wb") as file:
            file.write(f"aig {inputs + len(ands)} {inputs} 0 {len(outputs)} {len(ands)}\n".encode())
            for lit in outputs:
                file.write(f"{remap(lit)}\n".encode())
            for number, (_, a, b) in enumerate(ands, inputs + 1):
                lhs, rhs0, rhs1 = 2 * number, max(remap(a), remap(b)), min(remap(a), remap(b))
                for delta in (lhs - rhs0, rhs0 - rhs1):
                    while delta >= 0x80:
                        file.write(bytes([(delta & 0x7F) | 0x80]))
                        delta >>= 7
                    file.write(bytes([delta]))


aig = Aig()


# one design
class Design:
    def __init__(self, path, side):
        data = json.load(open(path))
        tops = [module for module in data["modules"].values()
                if int(module.get("attributes", {}).get("top", "0"), 2)]
        if len(tops) != 1:
            fail(f"{path}: no single top module")
        module = tops[0]
        self.side = side
        self.drivers = {}
        self.next_state = {}
        self.undriven = set()

        for name, port in module["ports"].items():
            bits = port["bits"]
            base, _, role = name.rpartition(".")
            if role not in ("q", "d"):
                base, role = name, ""
            for offset, bit in enumerate(bits):
                key = base if len(bits) == 1 else f"{base}[{offset}]"
                if port["direction"] == "input":
                    self.drivers[bit] = ("input", (key, role == "q"))
                elif port["direction"] == "output" and role == "d":
                    self.next_state[self.register(key)] = bit

        for name, cell in module["cells"].items():
            kind = cell["type"]
            if kind in ("$_AND_", "$_NOT_"):
                self.drivers[cell["connections"]["Y"][0]] = (kind, cell["connections"])
            elif kind == "$scopeinfo":
                continue
            else:
                for pin, bits in cell["connections"].items():
                    if cell["port_directions"].get(pin) == "output":
                        for offset, bit in enumerate(bits):
                            self.drivers[bit] = ("box", f"{name}.{pin}[{offset}]")

        self.names = {}
        for name, net in module["netnames"].items():
            for offset, bit in enumerate(net["bits"]):
                self.names.setdefault(bit, f"{name}[{offset}]")
        self.memo = {}

    # A netlist register is its instance name without the cell suffix, and
    # the flip-flops of the kit keep the complement of D in IQN, which drives QN.
    def register(self, name):
        if self.side == "rtl":
            return name, False
        match = re.fullmatch(r"(.*?)(\$_[A-Za-z0-9_]*)?\.(IQN|IQ|QN|Q)", name)
        if not match:
            fail(f"netlist register {name} is not read at IQ, IQN, Q or QN")
        return match.group(1), match.group(3).endswith("QN")

    def literal(self, root):
        stack = [root]
        while stack:
            bit = stack[-1]
            if bit in self.memo:
                stack.pop()
                continue
            if bit in ("0", "1"):
                self.memo[bit] = int(bit)
                continue
            if bit in ("x", "z"):
                fail(f"{self.side}: constant {bit} in a cone")
            driver = self.drivers.get(bit)
            if driver is None:
                self.undriven.add(self.names.get(bit, str(bit)))
                self.memo[bit] = aig.input(f"{self.side}:undriven:{self.names.get(bit, bit)}")
            elif driver[0] == "input":
                self.memo[bit] = self.cut(driver[1])
            elif driver[0] == "box":
                self.memo[bit] = aig.input(f"box:{driver[1]}")
            else:
                sources = [driver[1][pin][0] for pin in (("A", "B") if driver[0] == "$_AND_" else ("A",))]
                missing = [source for source in sources if source not in self.memo]
                if missing:
                    stack.extend(missing)
                    continue
                if driver[0] == "$_AND_":
                    self.memo[bit] = aig.conj(self.memo[sources[0]], self.memo[sources[1]])
                else:
                    self.memo[bit] = self.memo[sources[0]] ^ 1
            stack.pop()
        return self.memo[root]

    def cut(self, source):
        key, is_register = source
        if key in constants:
            return constants[key]
        if is_register:
            register, inverted = self.register(key)
            return aig.input(f"reg:{register}") ^ int(inverted)
        return aig.input(f"port:{key}")


rtl = Design(args.rtl, "rtl")
netlist = Design(args.netlist, "netlist")

rtl_points = {name: bit for (name, _), bit in rtl.next_state.items()}
netlist_points = {name: (bit, inverted) for (name, inverted), bit in netlist.next_state.items()}
unpaired = sorted(set(rtl_points) ^ set(netlist_points))
points = sorted(set(rtl_points) & set(netlist_points))
if not points:
    fail(f"no registers under {args.prefix} in both designs")

outputs = []
for name in points:
    bit, inverted = netlist_points[name]
    outputs.append(aig.xor(rtl.literal(rtl_points[name]), netlist.literal(bit) ^ int(inverted)))

miter = out / "miter.aig"
aig.write(miter, outputs)
one_sided = sorted(key for key in aig.inputs if key.startswith(("rtl:", "netlist:")))
print(f"{len(points)} points, {len(aig.inputs)} inputs, {len(aig.nodes) - 1 - len(aig.inputs)} gates")


# proof, every output on its own
def abc(commands, log):
    try:
        result = subprocess.run(["yosys-abc", "-c", commands], capture_output=True, text=True,
                                timeout=args.wall, cwd=out)
    except subprocess.TimeoutExpired:
        fail(f"ABC ran past {args.wall} s")
    (out / log).write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"ABC failed, see {out / log}")
    return result.stdout


abc(f"&r miter.aig; &st; &sat -a -z -C {args.conflicts} -v; &w rest.aig", "abc.log")

data = (out / "rest.aig").read_bytes()
header = data[:data.index(b"\n")].split()
if header[0] != b"aig" or int(header[4]) != len(points):
    fail("rest.aig does not hold every point")
lines = data[data.index(b"\n") + 1:].split(b"\n", len(points))[:len(points)]
open_points = [index for index, line in enumerate(lines) if int(line) != 0]

results = {name: "proved" for name in points}
for index in open_points:
    text = abc(f"&r miter.aig; &cone -O {index}; &sat -C {args.conflicts} -v", f"abc.{index}.log")
    sat = re.search(r"^Sat\s+calls\s+(\d+)", text, re.M)
    undef = re.search(r"^Undef\s+calls\s+(\d+)", text, re.M)
    if not sat or not undef:
        fail(f"no SAT summary in {out}/abc.{index}.log")
    results[points[index]] = "differs" if int(sat.group(1)) else "undecided" if int(undef.group(1)) else "proved"

with open(out / "points.tsv", "w") as file:
    file.write("register\tresult\n")
    for name in points:
        file.write(f"{name}\t{results[name]}\n")
    for name in unpaired:
        file.write(f"{name}\tunpaired\n")

counts = {}
for result in list(results.values()) + ["unpaired"] * len(unpaired):
    counts[result] = counts.get(result, 0) + 1
summary = ", ".join(f"{count} {result}" for result, count in sorted(counts.items()))
print(f"next states under {args.prefix}: {summary} (conflict limit {args.conflicts})")
for name in points:
    if results[name] != "proved":
        print(f"  {results[name]}: {name}")
for name in unpaired:
    print(f"  unpaired: {name}")
if one_sided:
    print(f"inputs of one design only: {', '.join(one_sided[:8])}{' and more' if len(one_sided) > 8 else ''}")

if unpaired or any(result != "proved" for result in results.values()):
    sys.exit(1)
