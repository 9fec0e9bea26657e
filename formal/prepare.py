# Flat RTLIL model for the formal runs (yosys -y formal/prepare.py -- --top T --out MODEL.il FILES)

import argparse
import sys

from pyosys import libyosys as ys

GATE = "ICGx2_ASAP7_75t_L"
GATE_MODEL = "tb/cells/ICGx2_ASAP7_75t_L.v"

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--param", action="append", default=[])
parser.add_argument("--pair", nargs=2)
parser.add_argument("--except", dest="excepted", action="append", default=[])
parser.add_argument("files", nargs="+")
args = parser.parse_args(sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:])

design = ys.Design()


def run(command):
    ys.run_pass(command, design)


def fail(message):
    print(f"prepare.py: {message}", file=sys.stderr)
    sys.exit(1)


params = " ".join(f"-G {value}" for value in args.param)
run(f"read_verilog -lib {GATE_MODEL}")
run(f"read_slang --top {args.top} {params} -Irtl {' '.join(args.files)}")
run(f"hierarchy -top {args.top}")
run("proc")
run("flatten")
run("opt -fast -nodffe -nosdff")
run("memory")
run("opt -fast -nodffe -nosdff")

module = design.top_module()


def selected(pattern):
    run(f"select {pattern}")
    found = module.selected_cells()
    run("select -clear")
    return found


def bits(signal):
    return [(bit.wire.name.str() if bit.wire else None, bit.offset) for bit in signal.bits()]


names = 0


def fresh(label):
    global names
    names += 1
    return ys.IdString(f"$formal${label}${names}")


# Clock gates to load enables. The gate latches ENA | SE while the clock is
# low, so a register behind it equals one on the gate's own clock that loads
# only when ENA | SE is high, and the proofs can run on one global clock. A
# gated clock that still reaches anything but a register's clock is left
# without a driver, which the check at the end refuses.
gates = {}
for cell in selected(f"t:{GATE}"):
    for bit in bits(cell.getPort(ys.IdString("\\GCLK"))):
        gates[bit] = cell

enables = {}
moved = {}
for cell in selected("t:$dff"):
    clock = bits(cell.getPort(ys.IdString("\\CLK")))
    if clock[0] not in gates:
        continue
    gate = gates[clock[0]]
    name = gate.name.str()
    if name not in enables:
        enables[name] = module.Or(fresh("gate_enable"),
                                  gate.getPort(ys.IdString("\\ENA")),
                                  gate.getPort(ys.IdString("\\SE")))
    data = cell.getPort(ys.IdString("\\D"))
    state = cell.getPort(ys.IdString("\\Q"))
    cell.setPort(ys.IdString("\\D"), module.Mux(fresh("gate_hold"), state, data, enables[name]))
    cell.setPort(ys.IdString("\\CLK"), gate.getPort(ys.IdString("\\CLK")))
    moved[name] = moved.get(name, 0) + 1

for gate in {cell.name.str(): cell for cell in gates.values()}.values():
    if gate.name.str() not in moved:
        fail(f"{gate.name.str()} clocks no register")
    module.remove(gate)
print(f"prepare.py: {len(moved)} clock gates, {sum(moved.values())} registers moved to load enables")

run("opt_clean")

# With --pair A B the top holds two instances of one unit. Every register of
# A must equal its twin in B, except those named by --except, and in the
# first cycle all of them are assumed equal, as two chips that power up alike.
if args.pair:
    first, second = args.pair
    registers = {}
    for cell in selected("t:$dff"):
        for bit in cell.getPort(ys.IdString("\\Q")).bits():
            if bit.wire is not None:
                registers.setdefault(bit.wire.name.str(), bit.wire)

    pairs = []
    unmatched = []
    excepted = {f"\\{first}.{name}" for name in args.excepted}
    for name, wire in registers.items():
        if not name.startswith(f"\\{first}."):
            continue
        other = module.wire(ys.IdString(f"\\{second}." + name[len(first) + 2:]))
        if other is None or other.width != wire.width:
            unmatched.append(name)
            continue
        pairs.append((wire, other, name in excepted))
    missing = excepted - {wire.name.str() for wire, other, skip in pairs}
    if missing:
        fail(f"no register {sorted(missing)}")
    if unmatched:
        fail(f"registers without a twin: {unmatched[:5]}")

    def equality(chosen):
        left = ys.SigSpec()
        right = ys.SigSpec()
        for wire, other in chosen:
            left.append(ys.SigSpec(wire))
            right.append(ys.SigSpec(other))
        return module.Eq(fresh("pair_equal"), left, right), left.size()

    start = module.wire(ys.IdString("\\first_cycle"))
    if start is None:
        fail("the miter needs a register first_cycle")
    one = ys.SigSpec(ys.State.S1, 1)

    equal, compared = equality([(wire, other) for wire, other, skip in pairs if not skip])
    check = module.addCell(ys.IdString("\\registers_equal"), ys.IdString("$assert"))
    check.setPort(ys.IdString("\\A"), module.Or(fresh("pair_start"), equal, ys.SigSpec(start)))
    check.setPort(ys.IdString("\\EN"), one)

    equal, total = equality([(wire, other) for wire, other, skip in pairs])
    later = module.Not(fresh("pair_later"), ys.SigSpec(start))
    check = module.addCell(ys.IdString("\\power_up_equal"), ys.IdString("$assume"))
    check.setPort(ys.IdString("\\A"), module.Or(fresh("pair_power_up"), equal, later))
    check.setPort(ys.IdString("\\EN"), one)
    print(f"prepare.py: {len(pairs)} register pairs of {total} bits, "
          f"{total - compared} bits excepted from the assertion")

run("check -assert")
run(f"write_rtlil {args.out}")
