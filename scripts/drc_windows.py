#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

V4_LAYER = (45, 0)

# DEF orientations as KLayout transformations
ORIENTATIONS = {
    "N": db.DTrans.R0,
    "W": db.DTrans.R90,
    "S": db.DTrans.R180,
    "E": db.DTrans.R270,
    "FN": db.DTrans.M90,
    "FS": db.DTrans.M0,
}


USAGE = """Run the flow's KLayout DRC deck on small windows over the SRAMs.

Every SRAM placed in the DEF gets three windows of --size (10 um) a side:

  centre  centred on the SRAM
  pin     across the middle of the SRAM's pin edge, three quarters over the
          SRAM and a quarter over the logic next to it
  corner  inside the SRAM, in the corner away from the pin edge at the
          macro's high end (top right of an SRAM placed N with its pins on the
          left)

The SRAMs have no layout in the kit, so a window over one holds the supply
grid, its vias to the SRAM's M4 stripes and whatever the router put above.
--logic X,Y adds a window centred at X,Y (um) that must stay clear of every
SRAM, to see what the logic alone gives.

The GDS is clipped to each window with KLayout and flattened, and the deck
runs on the clip as the flow's `make drc` runs it. Clipping cuts every shape
that crosses the window edge, and the cut ends make markers that the whole
layout does not have (short widths, small areas, vias outside metal). Markers
are therefore counted only when they touch the window shrunk by --margin
(1 um) on each side, and each placement counts, since the clip is flat.
A rule that looks further than the margin, such as the 30 um latch-up rule,
can still see the cut inside it, so look at such a marker before trusting it.

The check fails on any counted marker, a deck run that fails, a report that
cannot be read, an SRAM window with no V4 cut over the SRAM, or no window.
"""


def parse_args():
    parser = argparse.ArgumentParser(description=USAGE, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the SRAM macros")
    parser.add_argument("--deck", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/drc/asap7.lydrc"))
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--work", required=True, help="folder for the clips, reports and logs")
    parser.add_argument("--size", type=float, default=10.0)
    parser.add_argument("--margin", type=float, default=1.0)
    parser.add_argument("--logic", action="append", default=[], metavar="X,Y")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=float, default=600.0, help="seconds for one deck run")
    parser.add_argument("--judge", action="append", default=[], metavar="RULE",
                        help="judge only these rules; the others are printed and not judged (default: every rule)")
    return parser.parse_args()


def fail(message):
    print(f"drc_windows: {message}", file=sys.stderr)
    sys.exit(1)


# MACROS
def read_macros(lef_files):
    macros = {}
    for path in lef_files:
        name = None
        pin = None
        signal = False
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                name = words[1]
                macros[name] = {"size": None, "pins": []}
            elif name is None:
                continue
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                signal = False
            elif words[0] == "USE" and pin:
                signal = words[1] == "SIGNAL"
            elif words[0] == "RECT" and pin and signal:
                left, bottom, right, top = (float(word) for word in words[1:5])
                macros[name]["pins"].append(db.DBox(left, bottom, right, top))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    for name, macro in macros.items():
        if macro["size"] is None or not macro["pins"]:
            fail(f"macro {name} has no SIZE or no signal pin in the LEF")
        macro["pin_edge"] = pin_edge(name, macro)
    return macros


def pin_edge(name, macro):
    width, height = macro["size"]
    pins = macro["pins"]
    edges = {
        "left": all(box.left == 0 for box in pins),
        "right": all(abs(box.right - width) < 1e-6 for box in pins),
        "bottom": all(box.bottom == 0 for box in pins),
        "top": all(abs(box.top - height) < 1e-6 for box in pins),
    }
    found = [edge for edge, holds in edges.items() if holds]
    if len(found) != 1:
        fail(f"macro {name}: signal pins are not on one edge")
    return found[0]


# PLACEMENT
def read_sram_placements(def_file, macros):
    scale = None
    die = None
    placements = []
    text = ""
    in_components = False
    for line in open(def_file):
        if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
            scale = float(line.split()[3])
        elif die is None and line.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = numbers
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            text += line
            if ";" not in line:
                continue
            statement, text = text, ""
            words = statement.split()
            if len(words) < 3 or words[2] not in macros:
                continue
            match = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
            if not match:
                fail(f"component {words[1]} has no placement")
            placements.append({
                "instance": words[1],
                "macro": words[2],
                "x": float(match.group(1)) / scale,
                "y": float(match.group(2)) / scale,
                "orient": match.group(3),
            })
    if scale is None or die is None:
        fail(f"{def_file}: no UNITS or DIEAREA")
    die_box = db.DBox(die[0] / scale, die[1] / scale, die[2] / scale, die[3] / scale)
    return die_box, placements


def macro_to_die(placement, macro):
    orient = placement["orient"]
    if orient not in ORIENTATIONS:
        fail(f"{placement['instance']}: orientation {orient} is not handled")
    width, height = macro["size"]
    rotate = ORIENTATIONS[orient]
    outline = rotate * db.DBox(0, 0, width, height)
    shift = db.DVector(placement["x"] - outline.left, placement["y"] - outline.bottom)
    return db.DTrans(shift) * rotate


# WINDOWS
def sram_windows(placement, macro, size):
    width, height = macro["size"]
    half = size / 2
    edge = macro["pin_edge"]
    inset = size / 4
    pin_points = {
        "left": db.DPoint(inset, height / 2),
        "right": db.DPoint(width - inset, height / 2),
        "bottom": db.DPoint(width / 2, inset),
        "top": db.DPoint(width / 2, height - inset),
    }
    far_corners = {
        "left": db.DPoint(width - half, height - half),
        "right": db.DPoint(half, height - half),
        "bottom": db.DPoint(width - half, height - half),
        "top": db.DPoint(width - half, half),
    }
    centres = {
        "centre": db.DPoint(width / 2, height / 2),
        "pin": pin_points[edge],
        "corner": far_corners[edge],
    }
    to_die = macro_to_die(placement, macro)
    outline = to_die * db.DBox(0, 0, width, height)
    windows = []
    for place, point in centres.items():
        centre = to_die * point
        windows.append({
            "name": f"{placement['instance']}.{place}",
            "kind": "sram",
            "place": place,
            "instance": placement["instance"],
            "sram": outline,
            "box": db.DBox(centre.x - half, centre.y - half, centre.x + half, centre.y + half),
        })
    return windows


def logic_windows(points, size, srams):
    windows = []
    half = size / 2
    for text in points:
        try:
            x, y = (float(value) for value in text.split(","))
        except ValueError:
            fail(f"--logic {text}: expected X,Y in um")
        box = db.DBox(x - half, y - half, x + half, y + half)
        for outline in srams:
            if box.overlaps(outline):
                fail(f"logic window at {text} overlaps an SRAM at {outline}")
        windows.append({"name": f"logic_{x:g}_{y:g}", "kind": "logic", "place": "logic",
                        "instance": "", "sram": None, "box": box})
    return windows


def safe_name(name):
    return re.sub(r"[^A-Za-z0-9_.-]+", "_", name)


# CLIPS
def write_clips(gds, windows, work, margin):
    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{gds}: {len(tops)} top cells")
    top = tops[0]
    v4 = layout.find_layer(*V4_LAYER)
    for window in windows:
        window["inner"] = window["box"].enlarged(-margin, -margin)
        clip = layout.clip(top.cell_index(), window["box"])
        layout.cell(clip).flatten(True)
        path = os.path.join(work, safe_name(window["name"]) + ".gds")
        options = db.SaveLayoutOptions()
        options.select_cell(clip)
        layout.write(path, options)
        window["gds"] = path
        window["v4_cuts"] = 0
        if window["sram"] is not None and v4 is not None:
            area = window["inner"] & window["sram"]
            cuts = db.Region(layout.cell(clip).begin_shapes_rec(v4))
            window["v4_cuts"] = cuts.interacting(db.Region(area.to_itype(layout.dbu))).count()
        layout.delete_cell(clip)


# DECK RUNS
def run_deck(window, deck, klayout, timeout):
    stem = os.path.splitext(window["gds"])[0]
    report = stem + ".lyrdb"
    log = stem + ".log"
    if os.path.exists(report):
        os.remove(report)
    command = [klayout, "-zz", "-rd", f"in_gds={window['gds']}", "-rd", f"report_file={report}", "-r", deck]
    start = time.time()
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    window["seconds"] = time.time() - start
    window["status"] = status
    window["report"] = report
    window["log"] = log


# KLayout exits 0 even when the deck fails to write its report.
def deck_errors(log):
    with open(log, errors="replace") as text:
        return [line for line in text if line.startswith("ERROR")]


def rule_name(category):
    name = category.name().strip()
    if not name:
        name = category.description.split(":")[0].strip() or f"category {category.rdb_id()}"
    # A missing comma in the deck runs some rules' name and text together.
    name = name.split(" ")[0]
    half = len(name) // 2
    if len(name) % 2 == 0 and name[:half] == name[half:]:
        name = name[:half]
    return name


def marker_box(value):
    if value.is_polygon():
        return value.polygon().bbox()
    if value.is_edge():
        return value.edge().bbox()
    if value.is_edge_pair():
        return value.edge_pair().bbox()
    if value.is_box():
        return value.box()
    if value.is_path():
        return value.path().bbox()
    if value.is_text():
        return value.text().bbox()
    return None


def read_markers(window):
    window["counted"] = {}
    window["edge"] = {}
    database = rdb.ReportDatabase("")
    try:
        database.load(window["report"])
    except Exception as error:
        window["error"] = f"report not readable: {error}"
        return
    # The clip is flat, so every marker must sit in its one cell.
    cells = {item.cell_id() for item in database.each_item()}
    if len(cells) > 1:
        window["error"] = f"markers in {len(cells)} cells of a flat clip"
        return
    inner = window["inner"]
    for item in database.each_item():
        name = rule_name(database.category_by_id(item.category_id()))
        boxes = [marker_box(value) for value in item.each_value()]
        boxes = [box for box in boxes if box is not None]
        inside = not boxes or any(box.touches(inner) for box in boxes)
        counts = window["counted"] if inside else window["edge"]
        counts[name] = counts.get(name, 0) + 1


def add_counts(total, counts):
    for name, count in counts.items():
        total[name] = total.get(name, 0) + count


def print_table(title, rows):
    print(title)
    if not rows:
        print("  none")
        return
    for name, count in sorted(rows.items()):
        print(f"  {name:24s} {count:8d}")


def main():
    args = parse_args()
    for path in [args.gds, args.def_file, args.deck] + args.lef:
        if not os.path.isfile(path):
            fail(f"{path} not found")
    # The deck takes a relative report path from the clip's folder.
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    start = time.time()

    macros = read_macros(args.lef)
    die, placements = read_sram_placements(args.def_file, macros)
    windows = []
    for placement in placements:
        windows += sram_windows(placement, macros[placement["macro"]], args.size)
    windows += logic_windows(args.logic, args.size, [window["sram"] for window in windows])
    if not windows:
        fail("no window drawn: no SRAM in the DEF and no --logic window")
    for window in windows:
        window["box"] = window["box"] & die
    print(f"{len(placements)} SRAMs, {len(windows)} windows of {args.size:g} um, "
          f"markers counted {args.margin:g} um inside each window's edge")

    write_clips(args.gds, windows, args.work, args.margin)
    clip_seconds = time.time() - start

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        list(pool.map(lambda window: run_deck(window, args.deck, args.klayout, args.timeout), windows))

    errors = []
    for window in windows:
        if window["status"] == 0 and deck_errors(window["log"]):
            window["status"] = "error in log"
        if window["status"] != 0:
            window["counted"], window["edge"] = {}, {}
            window["error"] = f"deck run failed ({window['status']}), see {window['log']}"
        elif not os.path.isfile(window["report"]):
            window["counted"], window["edge"] = {}, {}
            window["error"] = "deck wrote no report"
        else:
            read_markers(window)
        if window["kind"] == "sram" and window["v4_cuts"] == 0:
            errors.append(f"{window['name']}: no V4 cut over the SRAM inside the window")
        if "error" in window:
            errors.append(f"{window['name']}: {window['error']}")

    print(f"{'window':44s} {'box (um)':34s} {'V4':>4s} {'counted':>8s} {'at edge':>8s} {'s':>5s}")
    for window in windows:
        box = window["box"]
        print(f"{window['name']:44s} ({box.left:8.3f} {box.bottom:8.3f} {box.right:8.3f} {box.top:8.3f}) "
              f"{window['v4_cuts']:4d} {sum(window['counted'].values()):8d} {sum(window['edge'].values()):8d} "
              f"{window['seconds']:5.1f}")

    totals = {}
    for kind, title in (("sram", "SRAM windows"), ("logic", "logic windows")):
        group = [window for window in windows if window["kind"] == kind]
        if not group:
            continue
        counted, edge = {}, {}
        for window in group:
            add_counts(counted, window["counted"])
            add_counts(edge, window["edge"])
        totals[kind] = {"windows": len(group), "counted": counted, "at_edge": edge}
        print_table(f"{title} ({len(group)}), markers by rule inside the margin:", counted)
        print_table(f"{title} ({len(group)}), markers by rule within the margin of the clip edge (not counted):", edge)

    elapsed = time.time() - start
    summary = {
        "gds": os.path.abspath(args.gds),
        "def": os.path.abspath(args.def_file),
        "deck": os.path.abspath(args.deck),
        "size_um": args.size,
        "margin_um": args.margin,
        "seconds": round(elapsed, 1),
        "clip_seconds": round(clip_seconds, 1),
        "totals": totals,
        "windows": [
            {
                "name": window["name"],
                "kind": window["kind"],
                "box": [window["box"].left, window["box"].bottom, window["box"].right, window["box"].top],
                "v4_cuts": window["v4_cuts"],
                "counted": window["counted"],
                "at_edge": window["edge"],
                "seconds": round(window["seconds"], 1),
                "error": window.get("error", ""),
            }
            for window in windows
        ],
    }
    with open(os.path.join(args.work, "summary.json"), "w") as out:
        json.dump(summary, out, indent=1)

    marked = sum(count for window in windows for rule, count in window["counted"].items()
                 if not args.judge or rule in args.judge)
    judged = "every rule" if not args.judge else ", ".join(args.judge)
    print(f"{len(windows)} windows in {elapsed:.0f} s ({clip_seconds:.0f} s to read and clip), "
          f"{marked} markers counted in {judged}, {len(errors)} errors")
    for error in errors:
        print(f"ERROR {error}")
    if marked or errors:
        print("drc_windows: FAIL")
        sys.exit(1)
    print("drc_windows: PASS")


if __name__ == "__main__":
    main()
