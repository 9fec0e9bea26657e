#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's cell layouts, on the seven-metal layer map."""
import argparse
import os
import re
import sys

import klayout.db as kdb


def layer_map(path):
    entries = []
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        if line:
            entries.append(line)
    if not entries:
        raise ValueError(f"no layers in {path}")
    return kdb.LayerMap.from_string("\n".join(entries))


def layer_number(path, name):
    for line in open(path):
        match = re.match(rf"\s*{re.escape(name)}\s*:\s*(\d+)/(\d+)", line)
        if match:
            return kdb.LayerInfo(int(match.group(1)), int(match.group(2)))
    raise ValueError(f"{name} is not in {path}")


def macro_names(lef_paths):
    names = set()
    for path in lef_paths:
        for line in open(path):
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                names.add(words[1])
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--map", required=True, help="layer map, NAME : LAYER/DATATYPE a line")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS files of the cells")
    parser.add_argument("--empty", default="^$",
                        help="cells without a layout that stay empty, as a regular expression")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The reader looks for relative LEF paths beside the DEF, and drops every
    # via that an unread LEF defines with no more than a warning.
    lefs = [os.path.abspath(path) for path in args.lef]
    for path in lefs + args.gds + [args.def_file, args.map]:
        if not os.path.isfile(path):
            print(f"FAIL: no file {path}")
            return 1

    # cell layouts
    library = kdb.Layout()
    for path in args.gds:
        library.read(path)
    dbu = library.dbu

    # routed design with the LEF abstracts of its cells
    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.layer_map = layer_map(args.map)
    config.dbu = dbu
    config.macro_resolution_mode = 1
    config.produce_routing = True
    config.routing_suffix = ""
    config.produce_special_routing = True
    config.special_routing_suffix = ""
    config.produce_via_geometry = True
    config.via_geometry_suffix = ""
    config.produce_pins = True
    config.pins_suffix = ".PIN"
    config.produce_labels = True
    config.labels_suffix = ".LABEL"
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    options.lefdef_config = config
    layout = kdb.Layout()
    layout.dbu = dbu
    layout.read(args.def_file, options)

    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != args.top:
        print(f"FAIL: expected the one top cell {args.top}, found {[cell.name for cell in tops]}")
        return 1
    top = tops[0]

    # cell contents from the kit's layouts
    # Via cells come from the DEF itself; every LEF macro takes its layout.
    macros = macro_names(lefs)
    empty = re.compile(args.empty)
    missing = []
    replaced = 0
    left_empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name not in macros:
            continue
        source = library.cell(cell.name)
        cell.clear()
        if source is not None:
            cell.copy_tree(source)
            replaced += 1
        elif empty.match(cell.name):
            left_empty.append(cell.name)
        else:
            missing.append(cell.name)
    if missing:
        for name in sorted(missing):
            print(f"FAIL: no layout for cell {name}")
        return 1

    # Wires and vias on layers outside the map come in under their LEF names
    # and would be lost in the stream: refuse them.
    unnamed = [layout.get_info(index) for index in layout.layer_indexes()
               if layout.get_info(index).layer < 0 and not layout.cell(top.cell_index()).bbox_per_layer(index).empty()]
    if unnamed:
        print(f"FAIL: shapes on unmapped layers {[info.name for info in unnamed]}")
        return 1

    # every via layer of the routing carries shapes
    for name in ("V1", "V2", "V3", "V4", "V5", "V6"):
        index = layout.find_layer(layer_number(args.map, name))
        if index is None or top.bbox_per_layer(index).empty():
            print(f"FAIL: no {name} shapes in the stream")
            return 1

    stream = kdb.SaveLayoutOptions()
    stream.format = "GDS2"
    layout.write(args.out, stream)
    print(f"{args.out}: top {top.name}, {replaced} cells from the kit's layouts, "
          f"{len(left_empty)} left empty ({', '.join(sorted(set(left_empty)))})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
