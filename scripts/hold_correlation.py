#!/usr/bin/env python3
"""Hold slack at FF, endpoint by endpoint: the flow's own timing against the sign-off's."""
import argparse
import re
import statistics
import sys

ENDPOINT = re.compile(r"^(\S+)\s+\(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)")
PORT_ENDPOINT = re.compile(r"^(\S+)\s+\(output\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)")


def own_slacks(path):
    """Worst hold slack of each endpoint in a report of format end, in ps."""
    slacks = {}
    with open(path) as report:
        for line in report:
            match = ENDPOINT.match(line) or PORT_ENDPOINT.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                slack = float(match.group(4))
                slacks[name] = min(slack, slacks.get(name, slack))
    return slacks


def signoff_slacks(path):
    """Worst hold slack of each endpoint in the sign-off's table, in ps."""
    slacks = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 6 and fields[:3] == ["slack", "min", "hold"]:
                name = fields[5].replace("\\", "")
                slack = float(fields[4]) * 1000.0
                slacks[name] = min(slack, slacks.get(name, slack))
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--own", required=True, help="the flow's endpoint report (ps, as the kit's Liberty gives time)")
    parser.add_argument("--signoff", required=True, help="the sign-off's timing table of the same corner")
    parser.add_argument("--near", type=float, default=20.0, help="endpoints under this own slack (ps) are listed")
    parser.add_argument("--margin", type=float,
                        help="the flow's hold margin (ps): fail where the sign-off reads lower by more, under 10 ps")
    args = parser.parse_args()

    own = own_slacks(args.own)
    signoff = signoff_slacks(args.signoff)
    if not own or not signoff:
        print(f"FAIL: {len(own)} endpoints in {args.own}, {len(signoff)} in {args.signoff}")
        return 1
    common = sorted(set(own) & set(signoff))
    if len(common) < 0.9 * len(signoff):
        print(f"FAIL: only {len(common)} of {len(signoff)} sign-off endpoints found in the own report")
        return 1

    offsets = {name: own[name] - signoff[name] for name in common}
    near = [name for name in common if own[name] < args.near]
    print(f"endpoints compared: {len(common)} (own {len(own)}, sign-off {len(signoff)})")
    print(f"own minus sign-off (ps): median {statistics.median(offsets.values()):+.2f}, "
          f"largest {max(offsets.values()):+.2f}, smallest {min(offsets.values()):+.2f}")
    if near:
        worst = max(near, key=lambda name: offsets[name])
        print(f"endpoints under {args.near:g} ps in the own timing: {len(near)}; the sign-off reads at most "
              f"{offsets[worst]:.2f} ps lower there, at {worst} (own {own[worst]:+.2f})")
        for limit in (5.0, 10.0):
            under = [name for name in common if own[name] < limit]
            if under:
                print(f"under {limit:g} ps in the own timing: {len(under)} endpoints, largest offset "
                      f"{max(offsets[name] for name in under):+.2f} ps, lowest sign-off slack "
                      f"{min(signoff[name] for name in under):+.2f} ps")
    low_own = min(common, key=lambda name: own[name])
    low_signoff = min(common, key=lambda name: signoff[name])
    print(f"worst own: {own[low_own]:+.2f} ps at {low_own} (sign-off {signoff[low_own]:+.2f})")
    print(f"worst sign-off: {signoff[low_signoff]:+.2f} ps at {low_signoff} (own {own[low_signoff]:+.2f})")
    if args.margin is not None:
        under = [name for name in common if own[name] < 10.0]
        if not under:
            print("FAIL margin: no endpoint under 10 ps in the own timing to judge it by")
            return 1
        worst = max(under, key=lambda name: offsets[name])
        if offsets[worst] > args.margin:
            print(f"FAIL margin: the sign-off reads {offsets[worst]:.2f} ps lower than the flow at {worst}, "
                  f"beyond the margin of {args.margin:g} ps")
            return 1
        print(f"PASS margin: under 10 ps the sign-off reads at most {offsets[worst]:.2f} ps lower, "
              f"within the margin of {args.margin:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
