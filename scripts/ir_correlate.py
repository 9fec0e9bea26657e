#!/usr/bin/env python3
"""Compare the own static IR analysis with the sign-off's, node by node."""

import argparse
import csv
import sys


def read_drops(path, net, volts):
    """Drop in mV at each node, keyed by layer and location."""
    drops = {}
    names = {}
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            header = next(reader)
            if header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
                raise ValueError(f"{path}: unexpected header {header}")
            for number, row in enumerate(reader, start=2):
                if len(row) != 6:
                    raise ValueError(f"{path} line {number}: cannot read {row}")
                key = (row[2], round(float(row[3]), 3), round(float(row[4]), 3))
                voltage = float(row[5])
                drop = 1000.0 * (volts - voltage if net == "VDD" else voltage)
                if drop > drops.get(key, -1e9):
                    drops[key] = drop
                    names[key] = row[0].replace("\\", "")
    except (OSError, ValueError, StopIteration) as error:
        raise SystemExit(f"ir-correlate FAIL: {error}")
    if not drops:
        raise SystemExit(f"ir-correlate FAIL: {path} has no nodes")
    return drops, names


def worst(drops):
    key = max(drops, key=drops.get)
    return drops[key], key


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off ir folder (NET.voltage.csv)")
    parser.add_argument("--own", required=True, help="own analysis at the sign-off's power")
    parser.add_argument("--spec", required=True, help="own analysis at the specification's power")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--region-mv", type=float, default=14.0,
                        help="nodes compared: drop at the specification's power at least this")
    parser.add_argument("--low-pct", type=float, default=5.0,
                        help="fail when the own worst drop reads this much below the sign-off's")
    parser.add_argument("--coverage-pct", type=float, default=99.0,
                        help="fail when fewer region nodes than this are found in both analyses")
    parser.add_argument("--out", help="file for the amounts, one line a net")
    args = parser.parse_args()

    failures = 0
    lines = []
    for net in ("VDD", "VSS"):
        signoff, names = read_drops(f"{args.signoff}/{net}.voltage.csv", net, args.volts)
        own, _ = read_drops(f"{args.own}/{net}.voltage.csv", net, args.volts)
        spec, spec_names = read_drops(f"{args.spec}/{net}.voltage.csv", net, args.volts)

        signoff_worst, signoff_key = worst(signoff)
        own_worst, own_key = worst(own)
        spec_worst, spec_key = worst(spec)
        print(f"{net}: sign-off {signoff_worst:.2f} mV at {names[signoff_key]} {signoff_key[1:]}, "
              f"own {own_worst:.2f} mV at {own_key[1:]} (same power)")

        region = [key for key, drop in spec.items() if drop >= args.region_mv]
        matched = [key for key in region if key in signoff and key in own]
        if not region:
            print(f"FAIL {net}: no node reaches {args.region_mv} mV at the specification's power")
            failures += 1
            continue
        coverage = 100.0 * len(matched) / len(region)
        print(f"{net}: {len(region)} nodes at {args.region_mv:g} mV or more at the specification's power, "
              f"{len(matched)} found in both analyses ({coverage:.2f}%)")
        if coverage < args.coverage_pct:
            print(f"FAIL {net}: only {coverage:.2f}% of the region's nodes are in both analyses")
            failures += 1

        low_key = max(matched, key=lambda key: signoff[key] - own[key])
        high_key = min(matched, key=lambda key: signoff[key] - own[key])
        amount = max(0.0, signoff[low_key] - own[low_key])
        everywhere = max(signoff[key] - own[key] for key in signoff if key in own)
        print(f"{net}: over the region the own analysis reads at most {amount:.3f} mV less drop "
              f"({spec_names[low_key]} {low_key[1:]}) and at most {max(0.0, own[high_key] - signoff[high_key]):.3f} mV more; "
              f"over the whole die at most {max(0.0, everywhere):.3f} mV less")

        floor = (1.0 - args.low_pct / 100.0) * signoff_worst
        verdict = "PASS" if own_worst >= floor else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} worst {net}: own {own_worst:.2f} mV against the sign-off's {signoff_worst:.2f} mV "
              f"(at least {floor:.2f} mV, {args.low_pct:g}% below)")

        total = spec_worst + amount
        total_pct = 100.0 * total / (1000.0 * args.volts)
        verdict = "PASS" if total_pct <= args.limit_pct else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} drop {net}: {spec_worst:.2f} mV at the specification's power "
              f"({spec_names[spec_key]} {spec_key[1:]}) plus {amount:.3f} mV = {total:.2f} mV, "
              f"{total_pct:.3f}% (at most {args.limit_pct:g}%)")
        lines.append(f"{net} {amount:.3f} {spec_worst:.3f} {total_pct:.3f} {signoff_worst:.3f} {own_worst:.3f}\n")

    if args.out:
        with open(args.out, "w") as handle:
            handle.write("# net, amount mV, spec-power worst mV, sum %, sign-off worst mV, own worst mV\n")
            handle.writelines(lines)
    print("ir-correlate PASS" if failures == 0 else f"ir-correlate FAIL: {failures}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
