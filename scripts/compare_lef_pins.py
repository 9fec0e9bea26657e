#!/usr/bin/env python3
"""The pins of two LEF abstracts of one block: names, directions, uses, layers and shapes."""
import argparse
import sys


def read_pins(path):
    """Each pin's direction, use and sorted port shapes, and the block's size."""
    pins = {}
    size = None
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE" and pin is None:
                size = tuple(words[1:4])
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": None, "shapes": []}
            elif pin and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                pins[pin]["shapes"].append((layer, *[f"{float(w):.4f}" for w in words[1:5]]))
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pins[pin]["shapes"].sort()
                pin = None
    return pins, size


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("lef")
    args = parser.parse_args()

    reference, reference_size = read_pins(args.reference)
    pins, size = read_pins(args.lef)
    faults = []
    if not reference or not pins:
        faults.append(f"no pins in {args.reference if not reference else args.lef}")
    if reference_size != size:
        faults.append(f"size {size} against {reference_size}")
    for name in sorted(set(reference) - set(pins)):
        faults.append(f"pin {name} missing")
    for name in sorted(set(pins) - set(reference)):
        faults.append(f"pin {name} added")
    for name in sorted(set(reference) & set(pins)):
        for field in ("direction", "use", "shapes"):
            if reference[name][field] != pins[name][field]:
                faults.append(f"pin {name}: {field} not equal")
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if faults:
        print(f"FAIL: the pins of {args.lef} and {args.reference} differ in {len(faults)} places")
        return 1
    shapes = sum(len(pin["shapes"]) for pin in pins.values())
    print(f"PASS: {len(pins)} pins with {shapes} shapes equal those of {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
