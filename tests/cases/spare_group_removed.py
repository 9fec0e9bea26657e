#!/usr/bin/env python3
"""Copies a placed DEF or a netlist with its spare cells broken: bad inputs for the spare checks.

By default one spare group leaves the DEF. The group's twelve cells and its tie net are removed, and the scan chain is
mended around its flop, so that the copy breaks no target but the spare ones.
With --wiring the groups stay, and one core group gets an INVx1 inverter, a
NAND input off its tie net, a NOR output on a net of its own and a flop
clocked from ring_clk. The names of the FAIL lines that the copy must add are
written to stdout.

With --netlist the input is a stitched Verilog netlist instead, and one spare
flop leaves its chain: the next flop takes its scan input, and its own QN
drives its SI. Another spare flop of a core chain takes the clock of a ring
chain spare flop. The FAULT lines that the scan chain check must add are written
to stdout.
"""
import argparse
import glob
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import check_floorplan as check  # noqa: E402
import scan_chains  # noqa: E402

NET_HEAD = re.compile(r"(\s*-\s+(\S+))((?:\s+\(\s+\S+\s+\S+\s+\))*)(.*)$", re.S)
CONNECTION = re.compile(r"\(\s+(\S+)\s+(\S+)\s+\)")
SCAN_FLOP = re.compile(r"^\s*SDFH\w*_ASAP7_75t_\w+\s+(\S+)\s*\((.*?)\);", re.M | re.S)
FLOP_PIN = r"\.{}\(\s*((?:\\\S+)|[^()\s]*)\s*\)"


def load(args):
    settings = check.read_settings(args.settings)
    lefs = sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    lefs += [os.path.join(args.platform, "lef", settings[key] + ".lef") for key in ("buffer_master", "table_master")]
    masters, _ = check.read_lef(lefs)
    design = check.read_def(args.good)
    return settings, masters, design


def reach_without(design, masters, centres, macros):
    """Worst distance from a standard cell to its nearest group, with each group left out in turn."""
    dbu = design["dbu"]
    points = sorted(centres.items())
    worst_kept = {}
    worst_all = []
    for name, part in design["components"].items():
        if name in macros or name.startswith("spare_") or part["master"].startswith(check.OUT_OF_REACH):
            continue
        x, y = check.box_centre(check.cell_box(part, masters, dbu))
        distances = sorted((math.hypot(x - gx, y - gy), group) for group, (gx, gy) in points)
        (first, nearest), (second, _) = distances[0], distances[1]
        worst_kept[nearest] = max(worst_kept.get(nearest, 0.0), second)
        worst_all.append((first, nearest))
    worst_all.sort(reverse=True)

    def worst(left_out):
        other = next(distance for distance, group in worst_all if group != left_out)
        return max(other, worst_kept.get(left_out, 0.0))

    return {group: worst(group) for group in centres}


def scan_layout(design, masters, settings):
    """Connections, chains and each chain member's place in its chain."""
    connections = check.Connections(design, masters)
    scan_flops = {name for name, part in design["components"].items()
                  if part["master"].startswith(settings["scan_flop_prefix"])}
    chains = check.trace_chains(connections, scan_flops)
    if not all(chains.values()):
        sys.exit("a scan chain of the layout is broken")
    position = {member: (chain, index) for chain, members in chains.items() for index, member in enumerate(members)}
    return connections, chains, position


def pick_group(design, masters, settings, chains, position):
    """The core group whose removal leaves the chains balanced and moves a cell farthest from any spare.

    Where no spare flop sits on a longest core chain, the group comes from a shorter chain, and the
    copy then also fails the chain balance.
    """
    longest = max(len(chains[chain]) for chain in range(check.CORE_CHAINS))
    groups, _ = check.spare_groups(design)
    centres = check.group_centres(design, masters, groups)
    macros = {name for name, part in design["components"].items()
              if part["master"] in (settings["buffer_master"], settings["table_master"])}
    reach = reach_without(design, masters, centres, macros)
    candidates = []
    for group, cells in groups.items():
        if len(cells) != len(check.SPARE_MASTERS) or cells["flop"] not in position:
            continue
        chain, index = position[cells["flop"]]
        # The last flop of a chain stays, since the chain's end is checked.
        if chain == check.RING_CHAIN or index == len(chains[chain]) - 1:
            continue
        candidates.append((len(chains[chain]) == longest, reach[group], group, chain))
    if not candidates:
        sys.exit("no spare group sits on a core chain")
    on_longest, reach, group, chain = max(candidates)
    return reach, group, chain, not on_longest


def net_statements(path):
    """Each statement of the NETS section as (clean name, regex match of its head)."""
    section = False
    statement = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not section:
                section = bool(words) and words[0] == "NETS"
                continue
            if words[:2] == ["END", "NETS"]:
                return
            statement.append(line)
            if line.rstrip().endswith(";"):
                match = NET_HEAD.match("".join(statement))
                statement = []
                yield check.clean(match.group(2)), match


def write_copy(path, out_path, removed, new_masters, dropped_nets, edits, new_nets):
    """Streams the DEF with cells and nets left out, masters changed, pins taken off or added to nets and nets added.

    Edits map a net to the clean pins that leave it and the pins, as the DEF
    writes them, that join it.
    """
    section = None
    statement = []
    with open(path) as source, open(out_path, "w") as out:
        for line in source:
            words = line.split()
            if section is None and words and words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
                section = words[0]
                if section == "COMPONENTS":
                    count = int(words[1]) - len(removed)
                else:
                    count = int(words[1]) - len(dropped_nets) + len(new_nets)
                out.write(f"{section} {count} ;\n")
                continue
            if section is not None and words[:2] == ["END", section]:
                if section == "NETS":
                    out.writelines(new_nets)
                section = None
            if section is None:
                out.write(line)
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(statement)
            statement = []
            if section == "COMPONENTS":
                name, master = check.clean(text.split()[1]), text.split()[2]
                if name in new_masters:
                    text = text.replace(f" {master} ", f" {new_masters[name]} ", 1)
                if name not in removed:
                    out.write(text)
                continue
            match = NET_HEAD.match(text)
            name = check.clean(match.group(2))
            if name in dropped_nets:
                continue
            leaving, joining = edits.get(name, (set(), []))
            pins = CONNECTION.findall(match.group(3))
            kept = [(part, pin) for part, pin in pins
                    if check.clean(part) not in removed and (check.clean(part), pin) not in leaving]
            if len(kept) == len(pins) and not joining:
                out.write(text)
                continue
            kept += joining
            lines = [" ".join(f"( {part} {pin} )" for part, pin in kept[start:start + 8]) for start in range(0, len(kept), 8)]
            out.write(match.group(1) + " " + "\n      ".join(lines) + match.group(4))


def remove_group(args, design, masters, settings):
    connections, chains, position = scan_layout(design, masters, settings)
    reach, group, chain, unbalanced = pick_group(design, masters, settings, chains, position)
    cells = check.spare_groups(design)[0][group]
    flop = cells["flop"]
    label = f"{group[0]}_{group[1]}"

    # The flop's scan input net takes over the loads of its QN net.
    scan_in = connections.pin_net[(flop, "SI")]
    scan_out = connections.pin_net[(flop, "QN")]
    loads = next([(part, pin) for part, pin in CONNECTION.findall(match.group(3)) if check.clean(part) != flop]
                 for name, match in net_statements(args.good) if name == scan_out)
    removed = set(cells.values())
    dropped = {f"spare_{label}_tie", scan_out}
    write_copy(args.good, args.bad, removed, {}, dropped, {scan_in: (set(), loads)}, [])

    print("spare count")
    if unbalanced:
        print("core chains balanced")
    if reach > check.SPARE_REACH:
        print("spare reach")
    print(f"group {label} removed: {len(removed)} cells, nets {', '.join(sorted(dropped))}; chain {chain} mended "
          f"onto {scan_in}; worst reach without it {reach:.2f} um", file=sys.stderr)


def miswire_group(args, design, masters, settings):
    connections, chains, position = scan_layout(design, masters, settings)
    groups, _ = check.spare_groups(design)
    complete = {group: cells for group, cells in sorted(groups.items())
                if len(cells) == len(check.SPARE_MASTERS) and cells["flop"] in position}
    ring = [cells["flop"] for cells in complete.values() if position[cells["flop"]][0] == check.RING_CHAIN]
    core = [group for group, cells in complete.items() if position[cells["flop"]][0] != check.RING_CHAIN]
    if not ring or not core:
        sys.exit("no ring group or no core group on the chains")
    group = core[0]
    cells = complete[group]
    label = f"{group[0]}_{group[1]}"
    tie = f"spare_{label}_tie"
    core_clock = connections.pin_net[(cells["flop"], "CLK")]
    ring_clock = connections.pin_net[(ring[0], "CLK")]
    edits = {
        tie: ({(cells["nand0"], "B")}, []),
        core_clock: ({(cells["flop"], "CLK")}, []),
        ring_clock: (set(), [(cells["flop"], "CLK")]),
    }
    new_nets = [f"    - spare_{label}_loose ( {cells['nand0']} B ) + USE SIGNAL ;\n",
                f"    - spare_{label}_nor0_out ( {cells['nor0']} Y ) + USE SIGNAL ;\n"]
    write_copy(args.good, args.bad, set(), {cells["inv0"]: "INVx1_ASAP7_75t_L"}, set(), edits, new_nets)

    for name in ("spare masters", "spare ties", "spare outputs", "spare domains", "chain domain"):
        print(name)
    print(f"group {label} miswired: {cells['inv0']} on INVx1, {cells['nand0']} B off {tie}, {cells['nor0']} Y on a net, "
          f"{cells['flop']} moved from {core_clock} to {ring_clock} (chain {position[cells['flop']][0]})", file=sys.stderr)


def unchain_flop(args):
    netlist = scan_chains.read_netlist(args.good)
    chains, faults = scan_chains.trace_chains(netlist)
    if faults:
        sys.exit("the netlist's chains are broken: " + faults[0])
    picks = [(chain, index, order) for chain, order, _ in chains if chain != scan_chains.RING_CHAIN
             for index, member in enumerate(order[:-1]) if scan_chains.SPARE_FLOP.fullmatch(member)]
    if not picks:
        sys.exit("no spare flop with a successor on a core chain")
    chain, index, order = picks[0]
    flop, successor = order[index], order[index + 1]
    ring = [member for chain_number, members, _ in chains if chain_number == scan_chains.RING_CHAIN
            for member in members if scan_chains.SPARE_FLOP.fullmatch(member)]
    moved = [(chain_number, member) for chain_number, members, _ in chains if chain_number not in (chain, scan_chains.RING_CHAIN)
             for member in members if scan_chains.SPARE_FLOP.fullmatch(member)]
    if not ring or not moved:
        sys.exit("no spare flop on the ring chain or on a second core chain")
    moved_chain, moved = moved[0]

    text = open(args.good).read()
    spans = {}
    for match in SCAN_FLOP.finditer(text):
        if match.group(1) in (flop, successor, moved, ring[0]):
            pins = {}
            for pin in ("SI", "QN", "CLK"):
                found = re.search(FLOP_PIN.format(pin), match.group(2))
                pins[pin] = (match.start(2) + found.start(1), match.start(2) + found.end(1), found.group(1))
            spans[match.group(1)] = pins
    # The later edit goes in first, so that the earlier span stays valid.
    edits = sorted([(spans[flop]["SI"], spans[flop]["QN"][2]), (spans[successor]["SI"], spans[flop]["SI"][2]),
                    (spans[moved]["CLK"], spans[ring[0]]["CLK"][2])], reverse=True)
    for (start, end, _), net in edits:
        text = text[:start] + net + text[end:]
    with open(args.bad, "w") as handle:
        handle.write(text)

    print(f"FAULT {flop}: spare flop on no chain")
    print(f"FAULT 1 scan flops on no chain, first {flop}")
    print(f"FAULT {moved}: clocked from ring_clk but on chain {moved_chain}")
    print(f"chain {chain}: {flop} at {index} left out, {successor} takes {scan_chains.net_name(spans[flop]['SI'][2])}; "
          f"{moved} on {scan_chains.net_name(spans[ring[0]]['CLK'][2])}", file=sys.stderr)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("good", metavar="GOOD.def")
    parser.add_argument("bad", metavar="BAD.def")
    parser.add_argument("--wiring", action="store_true", help="miswire a group instead of removing one")
    parser.add_argument("--netlist", action="store_true", help="take a spare flop off its chain in a netlist")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    args = parser.parse_args()

    if args.netlist:
        unchain_flop(args)
        return 0
    settings, masters, design = load(args)
    if args.wiring:
        miswire_group(args, design, masters, settings)
    else:
        remove_group(args, design, masters, settings)
    return 0


if __name__ == "__main__":
    sys.exit(main())
