#!/usr/bin/env python3
"""Break a layout for the DRC window check: an M5 piece 0.02 um from a rail-end stack's M5 pad at one macro back."""

import argparse
import os
import sys

import klayout.db as kdb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import drc_windows  # noqa: E402

M5 = (50, 0)
# the deck's horizontal M5 spacing, 24 nm
RULE = "M5.S.1"
GAP = 0.020
WIDTH = 0.072


def main():
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("good", metavar="IN.gds")
    parser.add_argument("bad", metavar="OUT.gds")
    parser.add_argument("--def", dest="def_path", help="the layout's DEF, by default final.def beside IN.gds")
    parser.add_argument("--macro-lef", action="append")
    args = parser.parse_args()
    args.def_path = args.def_path or os.path.join(os.path.dirname(args.good), "final.def")
    args.macro_lef = args.macro_lef or [os.path.join(kit, f"{name}.lef")
                                        for name in ("fakeregfile_128x64", "fakeram_256x64")]

    # first back-side edge by name
    lefs = {}
    for path in args.macro_lef:
        lefs.update(drc_windows.read_macro_lef(path))
    design = drc_windows.read_def(args.def_path, set(lefs))
    windows = drc_windows.find_windows(design, lefs, drc_windows.settings_value("macro_halo_x"),
                                       drc_windows.settings_value("macro_halo_y"), 2.0)
    window = min((item for item in windows if item["class"] == "back side"), key=lambda item: item["name"])
    edge_x = window["edge"][0]
    middle_y = (window["edge"][1] + window["edge"][3]) / 2
    outward = -1 if window["name"].endswith("(west)") else 1

    # stack pads: the merged M5 around the V5 via cells within 1 um outside the halo
    layout = kdb.Layout()
    layout.read(args.good)
    top = layout.top_cell()
    layer = layout.find_layer(*M5)
    search = kdb.DBox(min(edge_x, edge_x + outward), middle_y - 3.0, max(edge_x, edge_x + outward), middle_y + 3.0)
    metal = kdb.Region(top.begin_shapes_rec_touching(layer, search.enlarged(1.0, 1.0))).merged()
    landings = []
    shapes = top.begin_shapes_rec_touching(layer, search)
    while not shapes.at_end():
        box = shapes.shape().dbbox().transformed(shapes.dtrans())
        if shapes.cell().name.startswith("VIA_via5_6") and search.contains(box.center()):
            landings.append((abs(box.center().y - middle_y), abs(box.center().x - edge_x), box))
        shapes.next()
    dbu = layout.dbu

    # a piece 0.02 um off one side of the pad, clear of every other M5 shape
    piece = None
    for *_, landing in sorted(landings):
        pad_region = metal.interacting(kdb.Region(landing.to_itype(dbu)))
        pad = pad_region.bbox().to_dtype(dbu)
        sides = [kdb.DBox(pad.left - GAP - WIDTH, pad.bottom, pad.left - GAP, pad.top),
                 kdb.DBox(pad.right + GAP, pad.bottom, pad.right + GAP + WIDTH, pad.top)]
        for candidate in sides:
            around = kdb.Region(candidate.enlarged(0.05, 0.05).to_itype(dbu))
            if (metal - pad_region).interacting(around).is_empty():
                piece = candidate
                break
        if piece:
            break
    if piece is None:
        print(f"{args.good}: every rail-end stack pad beside {window['name']} has M5 close by", file=sys.stderr)
        return 1

    top.shapes(layer).insert(piece)
    layout.write(args.bad)
    print(f"window {window['name']}")
    print(f"rule {RULE}")
    print(f"piece ({piece.left:.3f}, {piece.bottom:.3f}) ({piece.right:.3f}, {piece.top:.3f}),"
          f" {GAP:.3f} um from the pad ({pad.left:.3f}, {pad.bottom:.3f}) ({pad.right:.3f}, {pad.top:.3f})")
    near_edge = piece.right if piece.right < pad.left else piece.left
    print(f"marker ({near_edge:.3f}, {piece.bottom:.3f}) ({near_edge:.3f}, {piece.top:.3f})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
