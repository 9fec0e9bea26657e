#!/usr/bin/env python3
"""Run the kit's DRC deck on windows along every macro halo edge and the core's west and east edges."""

import argparse
import concurrent.futures
import fnmatch
import hashlib
import json
import os
import re
import subprocess
import sys
import time

import klayout.db as kdb
import klayout.rdb as krdb

CLASSES = ("back side", "pin side", "top and bottom", "core edge")
SUPPLY_USES = ("POWER", "GROUND")
ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")


# geometry

def turn_point(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x),
    }[orient]


def place_rects(rects, size, origin, orient):
    """LEF rectangles of a macro placed at a DEF origin, in the same units."""
    corners = [turn_point(x, y, orient) for x in (0, size[0]) for y in (0, size[1])]
    shift_x = origin[0] - min(x for x, _ in corners)
    shift_y = origin[1] - min(y for _, y in corners)
    placed = []
    for x0, y0, x1, y1 in rects:
        a = turn_point(x0, y0, orient)
        b = turn_point(x1, y1, orient)
        placed.append((min(a[0], b[0]) + shift_x, min(a[1], b[1]) + shift_y,
                       max(a[0], b[0]) + shift_x, max(a[1], b[1]) + shift_y))
    return placed


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def clip_to(box, frame):
    return (max(box[0], frame[0]), max(box[1], frame[1]), min(box[2], frame[2]), min(box[3], frame[3]))


# LEF and DEF

def read_macro_lef(path):
    """Size and non-supply pin rectangles of each MACRO, in um."""
    macros = {}
    macro = pin = None
    in_port = False
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"name": words[1], "size": None, "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"use": "SIGNAL", "rects": []}
                macro["pins"][words[1]] = pin
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "PORT":
                in_port = True
            elif in_port and words[0] == "RECT":
                pin["rects"].append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "END":
                if in_port and len(words) == 1:
                    in_port = False
                elif pin is not None and len(words) > 1 and words[1] in macro["pins"]:
                    pin = None
                elif len(words) > 1 and words[1] == macro["name"]:
                    macro = None
    return {name: macro for name, macro in macros.items() if macro["size"]}


def read_def(path, masters):
    """Units, die, rows and the placed instances of the given masters."""
    design = {"dbu": None, "die": None, "rows": [], "macros": []}
    section = None
    statement = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] == "ROW":
                    design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                elif words[0] == "COMPONENTS":
                    section = "COMPONENTS"
                elif words[0] in ("PINS", "SPECIALNETS", "NETS"):
                    break
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += words
            if statement[-1] != ";":
                continue
            if len(statement) > 2 and statement[0] == "-" and statement[2] in masters:
                for index, word in enumerate(statement):
                    if word in ("PLACED", "FIXED"):
                        x, y, orient = int(statement[index + 2]), int(statement[index + 3]), statement[index + 5]
                        design["macros"].append({"name": statement[1].replace("\\", ""), "master": statement[2],
                                                 "origin": (x, y), "orient": orient})
            statement = []
    if design["dbu"] is None or design["die"] is None or not design["rows"]:
        raise ValueError(f"{path}: no UNITS, DIEAREA or ROW statements")
    return design


def settings_value(name):
    with open(os.path.join(ROOT, "flow", "settings.tcl")) as settings:
        for line in settings:
            words = line.split()
            if words[:2] == ["set", name]:
                return float(words[2])
    raise ValueError(f"flow/settings.tcl sets no {name}")


# windows

def find_windows(design, lefs, halo_x, halo_y, reach):
    """Windows in um: a rectangle around each edge, reach um to every side of it."""
    dbu = design["dbu"]
    die = tuple(value / dbu for value in design["die"])
    windows = []

    def add(kind, name, edge):
        box = clip_to(grow(edge, reach), die)
        windows.append({"class": kind, "name": name, "edge": edge, "box": box})

    for macro in sorted(design["macros"], key=lambda item: item["name"]):
        lef = lefs[macro["master"]]
        size = (lef["size"][0] * dbu, lef["size"][1] * dbu)
        body = place_rects([(0, 0, size[0], size[1])], size, macro["origin"], macro["orient"])[0]
        pins = [rect for pin in lef["pins"].values() if pin["use"] not in SUPPLY_USES for rect in pin["rects"]]
        if not pins:
            raise ValueError(f"{macro['master']}: no signal pins in its LEF")
        placed = place_rects([tuple(value * dbu for value in rect) for rect in pins], size, macro["origin"], macro["orient"])
        pins_x = sum((rect[0] + rect[2]) / 2 for rect in placed) / len(placed)
        pins_east = pins_x > (body[0] + body[2]) / 2

        left, bottom = body[0] / dbu - halo_x, body[1] / dbu - halo_y
        right, top = body[2] / dbu + halo_x, body[3] / dbu + halo_y
        west = (left, bottom, left, top)
        east = (right, bottom, right, top)
        back, pin = (west, east) if pins_east else (east, west)
        back_side, pin_side = ("west", "east") if pins_east else ("east", "west")
        add("back side", f"{macro['name']} back ({back_side})", back)
        add("pin side", f"{macro['name']} pins ({pin_side})", pin)
        add("top and bottom", f"{macro['name']} bottom", (left, bottom, right, bottom))
        add("top and bottom", f"{macro['name']} top", (left, top, right, top))

    rows = design["rows"]
    ys = sorted({row[1] for row in rows})
    row_height = min(b - a for a, b in zip(ys, ys[1:]))
    core_west = min(row[0] for row in rows) / dbu
    core_east = max(row[0] + row[2] * row[3] for row in rows) / dbu
    core_bottom = ys[0] / dbu
    core_top = (ys[-1] + row_height) / dbu
    add("core edge", "core west", (core_west, core_bottom, core_west, core_top))
    add("core edge", "core east", (core_east, core_bottom, core_east, core_top))
    for index, window in enumerate(windows):
        window["id"] = f"w{index:02d}"
        # cut edges: the window sides that do not lie on the die boundary
        window["cuts"] = [window["box"][side] != die[side] for side in range(4)]
    return windows


# clips and deck runs

def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def prepare_deck(deck, folder):
    """Run-time copy of the deck on one thread: four deck runs share the machine."""
    with open(deck, newline="") as source:
        text = source.read()
    text, count = re.subn(r"^threads\(\d+\)", "threads(1)", text, flags=re.M)
    if count != 1:
        raise ValueError(f"{deck}: expected one threads() line, found {count}")
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, os.path.basename(deck))
    with open(path, "w", newline="") as target:
        target.write(text)
    return path, hashlib.sha256(text.encode()).hexdigest()


def window_key(layout_digest, deck_digest, tool_version, window):
    text = json.dumps([layout_digest, deck_digest, tool_version, window["box"], window["cuts"]])
    return hashlib.sha256(text.encode()).hexdigest()


def write_clips(gds, jobs):
    layout = kdb.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{gds}: expected one top cell, found {len(tops)}")
    top = tops[0].cell_index()
    for job in jobs:
        index = layout.clip(top, kdb.DBox(*job["window"]["box"]))
        clip = layout.cell(index)
        clip.flatten(-1, False)
        clip.name = "clip_" + job["window"]["id"]
        options = kdb.SaveLayoutOptions()
        options.select_cell(index)
        layout.write(job["clip"], options)
        layout.delete_cell(index)


def rule_name(category):
    name = category.name().strip()
    if not name or " : " in name:
        text = name if name else category.description
        name = text.split(" : ")[0].strip()
        half = len(name) // 2
        # "A" "A : text" in the deck runs the two strings together
        if len(name) % 2 == 0 and name[:half] == name[half:]:
            name = name[:half]
    return name


def marker_box(value):
    if value.is_polygon():
        return value.polygon().bbox()
    if value.is_edge_pair():
        return value.edge_pair().bbox()
    if value.is_edge():
        return value.edge().bbox()
    if value.is_box():
        return value.box()
    return None


def read_markers(path):
    database = krdb.ReportDatabase("")
    database.load(path)
    rules = {category.rdb_id(): rule_name(category) for category in database.each_category()}
    markers = []
    for item in database.each_item():
        boxes = [marker_box(value) for value in item.each_value()]
        boxes = [box for box in boxes if box is not None]
        if not boxes:
            raise ValueError(f"{path}: a marker of {rules[item.category_id()]} without geometry")
        box = boxes[0]
        for other in boxes[1:]:
            box += other
        markers.append([rules[item.category_id()], round(box.left, 4), round(box.bottom, 4),
                        round(box.right, 4), round(box.top, 4)])
    return markers


def run_deck(job, deck, timeout):
    start = time.time()
    if os.path.exists(job["report"]):
        os.remove(job["report"])
    command = ["klayout", "-b", "-r", deck, "-rd", f"in_gds={job['clip']}", "-rd", f"report_file={job['report']}"]
    with open(job["log"], "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return job, f"timed out after {timeout} s", None
    with open(job["log"]) as log:
        errors = [line.strip() for line in log if line.startswith("ERROR")]
    if status != 0 or errors:
        return job, f"klayout exited with {status}, {(errors or ['no error line'])[0]}, see {job['log']}", None
    if not os.path.exists(job["report"]):
        return job, f"no report database {job['report']}", None
    try:
        markers = read_markers(job["report"])
    except (RuntimeError, ValueError) as error:
        return job, f"unreadable report database: {error}", None
    os.remove(job["clip"])
    return job, None, {"key": job["key"], "window": job["window"], "seconds": round(time.time() - start, 1),
                       "markers": markers}


def classify(window, marker, margin):
    """'cut' for a marker within margin of a cut edge of its window, else 'inside'."""
    left, bottom, right, top = window["box"]
    near = (marker[1] < left + margin, marker[2] < bottom + margin, marker[3] > right - margin, marker[4] > top - margin)
    return "cut" if any(cut and close for cut, close in zip(window["cuts"], near)) else "inside"


def plan_layout(label, def_path, gds_path, args, lefs, deck_digest, tool_version):
    """Windows of one layout, the results still valid and the clips to run."""
    masters = set(lefs)
    design = read_def(def_path, masters)
    windows = find_windows(design, lefs, args.halo_x, args.halo_y, args.reach)
    if args.windows:
        windows = [window for window in windows
                   if any(window["name"] == pattern or fnmatch.fnmatchcase(window["name"], pattern)
                          for pattern in args.windows)]
    if not windows:
        raise ValueError(f"{def_path}: no windows")
    # results are kept by key, so a layout that was checked once is not run again
    folder = os.path.join(args.out, "windows")
    os.makedirs(folder, exist_ok=True)
    digest = file_digest(gds_path)

    results, pending = {}, []
    for window in windows:
        key = window_key(digest, deck_digest, tool_version, window)
        stem = os.path.abspath(os.path.join(folder, f"{window['id']}-{key[:16]}"))
        job = {"label": label, "window": window, "key": key,
               "clip": stem + ".gds", "report": stem + ".lyrdb", "log": stem + ".log", "result": stem + ".json"}
        if os.path.exists(job["result"]):
            with open(job["result"]) as source:
                stored = json.load(source)
            if stored.get("key") == job["key"]:
                results[window["id"]] = stored
                continue
        pending.append(job)

    if pending:
        write_clips(gds_path, pending)
    return windows, results, pending


def marker_kind(marker):
    return marker[0], round(marker[3] - marker[1], 3), round(marker[4] - marker[2], 3)


def summarize(windows, results, margin):
    """Counts by class, rule and place, and the markers inside each window."""
    counts, inside = {}, []
    for window in windows:
        for marker in results[window["id"]]["markers"]:
            where = classify(window, marker, margin)
            key = (window["class"], marker[0])
            counts.setdefault(key, {"inside": 0, "cut": 0})[where] += 1
            if where == "inside":
                inside.append((window, marker))
    return counts, inside


def main():
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", metavar="LAYOUT.def")
    parser.add_argument("gds_path", metavar="LAYOUT.gds")
    parser.add_argument("--reference-def", required=True, help="layout whose windows set what each class may show")
    parser.add_argument("--reference-gds", required=True)
    parser.add_argument("--macro-lef", action="append")
    parser.add_argument("--deck", default=os.path.join(kit, "drc", "asap7.lydrc"))
    parser.add_argument("--out", default="build/drcwin")
    parser.add_argument("--report", help="by default report.txt in the --out folder")
    parser.add_argument("--reach", type=float, default=2.0, help="window reach to each side of an edge, um")
    parser.add_argument("--cut-margin", type=float, default=0.3, help="markers this close to a cut edge are apart, um")
    parser.add_argument("--halo-x", type=float)
    parser.add_argument("--halo-y", type=float)
    parser.add_argument("--windows", action="append", help="only windows whose name matches, e.g. '*back*'")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="per deck run, s")
    args = parser.parse_args()
    args.macro_lef = args.macro_lef or [os.path.join(kit, "lef", f"{name}.lef")
                                        for name in ("fakeregfile_128x64", "fakeram_256x64")]
    args.report = args.report or os.path.join(args.out, "report.txt")
    args.halo_x = settings_value("macro_halo_x") if args.halo_x is None else args.halo_x
    args.halo_y = settings_value("macro_halo_y") if args.halo_y is None else args.halo_y
    start = time.time()

    lefs = {}
    for path in args.macro_lef:
        lefs.update(read_macro_lef(path))
    deck, deck_digest = prepare_deck(args.deck, os.path.join(args.out, "deck"))
    tool_version = subprocess.run(["klayout", "-v"], capture_output=True, text=True).stdout.strip()
    if not tool_version:
        print("FAIL klayout does not run")
        return 1

    # clips, then the deck runs
    layouts = {"layout": (args.def_path, args.gds_path), "reference": (args.reference_def, args.reference_gds)}
    found, pending, problems = {}, [], []
    for label, (def_path, gds_path) in layouts.items():
        windows, results, jobs = plan_layout(label, def_path, gds_path, args, lefs, deck_digest, tool_version)
        found[label] = (windows, results)
        pending += jobs

    # largest windows first, so that the core edges do not finish last
    pending.sort(key=lambda job: -(job["window"]["box"][2] - job["window"]["box"][0])
                 * (job["window"]["box"][3] - job["window"]["box"][1]))
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_deck, job, deck, args.timeout) for job in pending]
        for future in concurrent.futures.as_completed(futures):
            job, problem, result = future.result()
            if problem:
                problems.append(f"{job['label']} {job['window']['name']}: {problem}")
                continue
            with open(job["result"], "w") as target:
                json.dump(result, target)
            found[job["label"]][1][job["window"]["id"]] = result
    for problem in sorted(problems):
        print(f"FAIL deck run {problem}")
    if problems:
        return 1

    # the two layouts must give the same windows
    names = {label: [(window["name"], window["box"]) for window in found[label][0]] for label in found}
    if names["layout"] != names["reference"]:
        print("FAIL the layout's windows differ from the reference's: the macros or the core moved")
        return 1

    # counts by class and rule
    summary = {label: summarize(*found[label], args.cut_margin) for label in found}
    keys = sorted(set(summary["layout"][0]) | set(summary["reference"][0]),
                  key=lambda key: (CLASSES.index(key[0]), key[1]))
    shown = {key for key, count in summary["reference"][0].items() if count["inside"]}
    kinds = {(window["class"], *marker_kind(marker)) for window, marker in summary["reference"][1]}
    table = [f"{'class':15} {'rule':24} {'inside':>7} {'at cut':>7} {'ref in':>7} {'ref cut':>7}"]
    for key in keys:
        own = summary["layout"][0].get(key, {"inside": 0, "cut": 0})
        reference = summary["reference"][0].get(key, {"inside": 0, "cut": 0})
        note = "new rule" if own["inside"] and key not in shown else "more" if own["inside"] > reference["inside"] else ""
        table.append(f"{key[0]:15} {key[1]:24} {own['inside']:7} {own['cut']:7} {reference['inside']:7} "
                     f"{reference['cut']:7}  {note}".rstrip())

    # A class fails on a rule that the reference never breaks inside a window
    # of that class. A rule it already breaks there passes at any count,
    # because the added rail-end stacks multiply the deck's via markers and
    # the new placement moves the cells' own markers.
    failures, places, review = [], [], []
    for window, marker in sorted(summary["layout"][1], key=lambda item: (item[1][0], item[0]["name"], item[1][1:])):
        place = (f"{marker[0]:16} {window['name']:44} ({marker[1]:.3f}, {marker[2]:.3f}) "
                 f"({marker[3]:.3f}, {marker[4]:.3f})")
        if (window["class"], marker[0]) not in shown:
            places.append((window["class"], marker[0], place))
        elif (window["class"], *marker_kind(marker)) not in kinds:
            review.append(place)
    for key in keys:
        found_here = [place for kind, rule, place in places if (kind, rule) == key]
        if found_here:
            failures.append(f"FAIL {key[0]}: {key[1]} {len(found_here)} inside, none in the reference's {key[0]} windows")
            failures += [f"  {place}" for place in found_here]

    # same rule, but a marker size the reference lacks in the class
    notes = [f"markers of a rule the reference breaks in the class, but of a size it lacks there: {len(review)}"]
    notes += [f"  {place}" for place in review]

    windows = found["layout"][0]
    seconds = sum(found["layout"][1][window["id"]]["seconds"] for window in windows)
    notes.append("")
    notes.append(f"windows: {len(windows)} a layout, " + ", ".join(
        f"{sum(window['class'] == kind for window in windows)} {kind}" for kind in CLASSES))
    notes.append(f"deck time of the layout's windows: {seconds:.0f} s on one thread each; wall time {time.time() - start:.0f} s")
    with open(args.report, "w") as report:
        report.write("\n".join(table + [""] + notes + [""] + failures) + "\n")

    # the console gets the table and the first places of each failing rule
    print("\n".join(table + [""] + notes[:1] + notes[1:len(review) + 1][:20] + notes[-3:]))
    shown_places = 0
    for line in failures:
        if not line.startswith("  "):
            shown_places = 0
            print(line)
        elif shown_places < 10:
            shown_places += 1
            print(line)
    if failures:
        print(f"full list in {args.report}")
        return 1
    print(f"PASS no window class breaks a rule that the reference's windows of the class do not ({len(windows)} windows)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
