#!/usr/bin/env python3
"""Compare each corner's Liberty model of the tile with flat routed timing, port by port.

Each port is timed in sta from its clock pin with no driver and no external
delay, once in the routed netlist with the corner's SPEF and once with the model
in a harness, so that the slacks give setup and hold at the inputs and the
clock-to-output delays at the outputs.
"""
import argparse
import csv
import glob
import os
import re
import subprocess
import sys

CORNER_TAGS = {"ss": "SS", "tt": "TT", "ff": "FF"}
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", re.M)


def corner_libraries(platform, corner):
    folder = os.path.join(platform, "lib", "NLDM")
    slow = []
    for vt in ("LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            slow += glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*"))
    slow += glob.glob(os.path.join(folder, "asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*"))
    if len(slow) != 11:
        raise ValueError(f"expected 11 slow cell libraries in {folder}, found {len(slow)}")
    libraries = [path.replace("_SS_", f"_{CORNER_TAGS[corner]}_") for path in sorted(slow)]
    libraries += [os.path.join(folder, "fakeregfile_128x64.lib"), os.path.join(folder, "fakeram_256x64.lib")]
    missing = [path for path in libraries if not os.path.exists(path)]
    if missing:
        raise ValueError(f"missing libraries: {' '.join(missing)}")
    return libraries


def write_harness(netlist, top, path):
    with open(netlist) as source:
        head = source.read(1 << 20)
    start = re.search(rf"^module\s+{top}\b.*?;", head, re.M | re.S)
    if not start:
        raise ValueError(f"no module {top} in {netlist}")
    end = head.find("endmodule", start.end())
    declarations = DECLARATION.findall(head[start.end():end if end >= 0 else None])
    if not declarations:
        raise ValueError(f"no port declarations in {netlist}")
    names = [name for _, _, name in declarations]
    lines = [f"module {top}_harness ({', '.join(names)});"]
    lines += [f"  {kind} {width}{name};" for kind, width, name in declarations]
    lines.append(f"  {top} tile ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(path, "w") as harness:
        harness.write("\n".join(lines) + "\n")


def run_side(side, environment, log_path, threads, script):
    command = ["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit", script]
    with open(log_path, "w") as log:
        status = subprocess.run(command, env={**os.environ, "VIEW_SIDE": side, **environment},
                                stdout=log, stderr=subprocess.STDOUT).returncode
    text = open(log_path).read()
    faults = [line for line in text.splitlines() if line.startswith(("FAIL", "Error"))]
    if status != 0 or faults or f"{side}: " not in text:
        raise RuntimeError(f"sta on the {side} side failed (exit {status}), see {log_path}: "
                           + "; ".join(faults[:3]))


def read_slacks(path):
    with open(path) as table:
        return {row["port"]: row for row in csv.DictReader(table)}


def slack(value):
    return None if value in ("INF", "constant") else float(value)


def compare(flat, model, tolerance, static):
    """Differences model minus flat, in ps, by port and kind; a positive one is optimistic."""
    faults = []
    notes = []
    worst = {}
    for port, row in flat.items():
        other = model.get(port)
        if other is None:
            faults.append(f"{port}: missing from the model")
            continue
        if other["direction"] != row["direction"]:
            faults.append(f"{port}: {other['direction']} in the model, {row['direction']} in the netlist")
            continue
        kinds = ("setup", "hold") if row["direction"] == "input" else ("clock-to-output max", "clock-to-output min")
        for column, kind in zip(("setup", "hold"), kinds):
            flat_slack, model_slack = slack(row[column]), slack(other[column])
            if flat_slack is None or model_slack is None:
                if row[column] != other[column]:
                    faults.append(f"{port} {kind}: {other[column]} in the model, {row[column]} flat")
                continue
            difference = model_slack - flat_slack
            if kind not in worst or abs(difference) > abs(worst[kind][1]):
                worst[kind] = (port, difference)
            if abs(difference) > tolerance:
                side = "optimistic" if difference > 0 else "pessimistic"
                text = f"{port} {kind}: model {difference:+.1f} ps from flat ({side}), flat slack {flat_slack:.1f} ps"
                if difference < 0 and static and re.search(static, port):
                    notes.append(text + ", static port")
                else:
                    faults.append(text)
    for port in model:
        if port not in flat:
            faults.append(f"{port}: in the model, not in the netlist")
    return worst, faults, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--corner", action="append", choices=sorted(CORNER_TAGS), required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--work", required=True, help="folder for the harness, tables and logs")
    parser.add_argument("--model", help="Liberty model to judge in place of the view (one corner only)")
    parser.add_argument("--tolerance", type=float, default=3.0, help="ps, default 3")
    parser.add_argument("--static", help="ports held still in use, where a pessimistic model is only noted")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    if args.model and len(args.corner) != 1:
        parser.error("--model needs exactly one --corner")

    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_view_lib.tcl")
    netlist = os.path.join(args.views, "mfe_tile.v")
    constraints = os.path.join(args.views, "mfe_tile.func.sdc")
    os.makedirs(args.work, exist_ok=True)
    failed = False
    try:
        for path in (netlist, constraints):
            if not os.path.exists(path):
                raise ValueError(f"missing {path}")
        harness = os.path.join(args.work, "harness.v")
        write_harness(netlist, "mfe_tile", harness)
        for corner in args.corner:
            model = args.model or os.path.join(args.views, f"mfe_tile.{corner}.lib")
            spef = os.path.join(args.views, f"mfe_tile.{corner}.spef")
            for path in (model, spef):
                if not os.path.exists(path):
                    raise ValueError(f"missing {path}")
            flat_table = os.path.join(args.work, f"flat.{corner}.csv")
            model_table = os.path.join(args.work, f"model.{corner}.csv")
            run_side("flat", {"VIEW_LIBS": " ".join(corner_libraries(args.platform, corner)),
                              "VIEW_NETLIST": netlist, "VIEW_TOP": "mfe_tile", "VIEW_SDC": constraints,
                              "VIEW_SPEF": spef, "VIEW_OUT": flat_table},
                     os.path.join(args.work, f"flat.{corner}.log"), args.threads, script)
            run_side("model", {"VIEW_LIBS": model, "VIEW_NETLIST": harness, "VIEW_TOP": "mfe_tile_harness",
                               "VIEW_SDC": constraints, "VIEW_OUT": model_table},
                     os.path.join(args.work, f"model.{corner}.log"), args.threads, script)

            flat, timed = read_slacks(flat_table), read_slacks(model_table)
            worst, faults, notes = compare(flat, timed, args.tolerance, args.static)
            print(f"{corner}: {len(flat)} ports, model {model}")
            for kind in ("setup", "hold", "clock-to-output max", "clock-to-output min"):
                if kind in worst:
                    port, difference = worst[kind]
                    print(f"  worst {kind:20s} {difference:+6.1f} ps at {port}")
            for note in notes:
                print(f"NOTE {corner} {note}")
            for fault in faults[:30]:
                print(f"FAIL {corner} {fault}")
            if len(faults) > 30:
                print(f"FAIL {corner}: {len(faults) - 30} more differences")
            if faults:
                failed = True
            else:
                noted = f", {len(notes)} static ports pessimistic beyond it" if notes else ""
                print(f"PASS {corner}: every port within {args.tolerance:g} ps of flat timing{noted}")
    except (ValueError, RuntimeError, OSError) as error:
        print(f"FAIL: {error}")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
