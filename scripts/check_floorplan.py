#!/usr/bin/env python3

import argparse
import glob
import math
import os
import re
import sys

SRAM_ORIENTATION = {0: "FN", 1: "N", 2: "S", 3: "FS"}
TABLE_ORIENTATIONS = ["FN", "N"]
PIN_GROUPS = [
    ("fti", r"^fti_"),
    ("dsp", r"^dsp_"),
    ("ctl, scan", r"^(ctl_|scan_|clk_core$|rst_core_n$|test_mode$)"),
    ("ret", r"^ret_"),
    ("fto", r"^fto_"),
]
UTILIZATION_TOLERANCE = 1.0
PLACED_UTILIZATION_MAX = 75.0
HALO_UM = 1.0
SE_FANOUT_MAX = 32
CHAIN_SPREAD_MAX = 1.1
TRACK_M4 = 0.048
SITE_WIDTH = 0.054


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*(?:export\s+)?([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        macro = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def def_sections(text):
    sections = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "GROUPS"):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
        sections[name] = match.group(1) if match else ""
    return sections


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((int(x) / units, int(y) / units, int(count_x) * int(step_x) / units))
    sections = def_sections(text)

    components = {}
    for entry in sections["COMPONENTS"].split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
        if place:
            status, x, y, orient = place.groups()
            components[name] = (master, status, int(x) / units, int(y) / units, orient)
        else:
            components[name] = (master, "UNPLACED", None, None, None)

    pins = {}
    for entry in sections["PINS"].split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, net, rest = match.groups()
        layer = re.search(r"LAYER\s+(\S+)", rest)
        place = re.search(r"(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        use = re.search(r"\+\s+USE\s+(\S+)", rest)
        pins[name] = {
            "net": net,
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    nets = {}
    for entry in sections["NETS"].split(";"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, rest = match.groups()
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0])

    groups = {}
    for entry in sections["GROUPS"].split(";"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if match:
            groups[match.group(1)] = set(match.group(2).split("+")[0].split())

    special_layers = set(re.findall(r"\b(M\d+|Pad)\b", sections["SPECIALNETS"]))
    wire_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", sections["NETS"]))
    return {
        "die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
        "groups": groups, "special_layers": special_layers, "wire_layers": wire_layers,
    }


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print("%s  %s" % ("pass" if passed else "FAIL", text))
        if not passed:
            self.failures += 1


def layer_number(name):
    return int(name[1:]) if name and name.startswith("M") else 0


def on_grid(value, step, offset=0.0):
    ratio = (value - offset) / step
    return abs(ratio - round(ratio)) < 1e-3


def check_utilization(layout, sizes, settings, outline_log, report):
    row_x0 = min(r[0] for r in layout["rows"])
    row_y0 = min(r[1] for r in layout["rows"])
    row_x1 = max(r[0] + r[2] for r in layout["rows"])
    row_y1 = max(r[1] for r in layout["rows"]) + 0.27
    core_area = (row_x1 - row_x0) * (row_y1 - row_y0)
    placed = 0.0
    for master, status, x, y, orient in layout["components"].values():
        if re.match(r"(FILLER|DECAP)", master):
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        placed += width * height
    placed_pct = 100.0 * placed / core_area
    target = float(settings.get("CORE_UTILIZATION_TARGET", "58"))
    if outline_log:
        text = open(outline_log).read()
        cells, macros = [float(v) for v in re.search(r"standard cells (\d+) um2, macros (\d+) um2", text).groups()]
        synth_pct = 100.0 * (cells + macros) / core_area
        report.check(abs(synth_pct - target) <= UTILIZATION_TOLERANCE,
                     "core %.1f x %.1f um holds the synthesized %.0f um2 at %.1f%% (target %.0f%%)"
                     % (row_x1 - row_x0, row_y1 - row_y0, cells + macros, synth_pct, target))
    side_ratio = (row_x1 - row_x0) / (row_y1 - row_y0)
    report.check(0.95 <= side_ratio <= 1.05, "core aspect %.3f is near square" % side_ratio)
    report.check(placed_pct <= PLACED_UTILIZATION_MAX,
                 "placed utilization %.1f%% with taps and repair cells, at most %.0f%%" % (placed_pct, PLACED_UTILIZATION_MAX))
    return (row_x0, row_y0, row_x1, row_y1)


def check_macros(layout, sizes, settings, core, report):
    banks = {}
    tables = []
    for name, (master, status, x, y, orient) in layout["components"].items():
        if master == "fakeram_256x128":
            match = re.search(r"u_bank([0-3])[./]u_sram([0-2])[./]", name.replace("\\", ""))
            if not match:
                report.check(False, "SRAM %s is not under u_bankN/u_sramN" % name)
                continue
            banks[(int(match.group(1)), int(match.group(2)))] = (name, status, x, y, orient)
        elif master == "fakeram_256x64":
            tables.append((name, status, x, y, orient))
    report.check(len(banks) == 12 and len(tables) == 4, "12 circular-buffer and 4 table SRAMs found")
    if len(banks) != 12 or len(tables) != 4:
        return []

    width, height = sizes["fakeram_256x128"]
    for (bank, third), (name, status, x, y, orient) in sorted(banks.items()):
        report.check(status in ("FIXED", "FIRM") and orient == SRAM_ORIENTATION[bank],
                     "bank %d third %d is %s %s" % (bank, third, status, orient))
        # The pins of an SRAM flipped in y sit half a track higher in its own frame.
        track_offset = TRACK_M4 / 2 if orient in ("S", "FS") else 0.0
        report.check(on_grid(x, SITE_WIDTH) and on_grid(y, TRACK_M4, track_offset),
                     "bank %d third %d at (%.3f, %.3f) is on the site grid and its pins on M4 tracks" % (bank, third, x, y))

    for third in range(3):
        left_north, left_south = banks[(0, third)], banks[(2, third)]
        right_north, right_south = banks[(1, third)], banks[(3, third)]
        report.check(abs(left_north[2] - left_south[2]) < 1e-3 and abs(right_north[2] - right_south[2]) < 1e-3,
                     "third %d: north and south SRAMs share their x" % third)
        channel = right_north[2] - (left_north[2] + width)
        expected = float(settings.get("SRAM_CHANNEL", "15"))
        report.check(abs(channel - expected) < 0.1, "third %d: pin channel %.2f um (planned %.1f)" % (third, channel, expected))
    north_y = min(banks[(bank, third)][3] for bank in (0, 1) for third in range(3))
    south_top = max(banks[(bank, third)][3] + height for bank in (2, 3) for third in range(3))
    band = north_y - south_top
    report.check(band >= 30.0, "central band %.1f um between the rows" % band)

    block_x1 = max(entry[2] + width for entry in banks.values())
    orients = sorted(entry[4] for entry in tables)
    report.check(orients == sorted(TABLE_ORIENTATIONS * 2), "table SRAMs are two face-to-face pairs (%s)" % " ".join(orients))
    report.check(all(entry[2] >= block_x1 for entry in tables), "table SRAMs stand east of the circular-buffer block")

    boxes = []
    for master, status, x, y, orient in layout["components"].values():
        if master in ("fakeram_256x128", "fakeram_256x64"):
            w, h = sizes[master]
            boxes.append((x, y, x + w, y + h))
    return boxes


def check_keepouts(layout, sizes, settings, core, macro_boxes, report):
    halo_hits = []
    for name, (master, status, x, y, orient) in layout["components"].items():
        if master.startswith("fakeram") or x is None:
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        for bx0, by0, bx1, by1 in macro_boxes:
            if x < bx1 + HALO_UM - 1e-3 and x + width > bx0 - HALO_UM + 1e-3 and y < by1 + HALO_UM - 1e-3 and y + height > by0 - HALO_UM + 1e-3:
                halo_hits.append(name)
                break
    report.check(not halo_hits, "no cell inside a macro halo of %.1f um%s" % (HALO_UM, (" (%d, first %s)" % (len(halo_hits), halo_hits[0])) if halo_hits else ""))

    strip = float(settings.get("FT_STRIP_WIDTH", "5.4"))
    pattern = re.compile(settings.get("FT_INSTANCE_PATTERN", r"^u_ft_station[./]"))
    strip_x0 = core[2] - strip
    members = layout["groups"].get("ft_strip", set())
    outside, intruders, station = [], [], 0
    for name, (master, status, x, y, orient) in layout["components"].items():
        if x is None:
            continue
        plain = name.replace("\\", "")
        if pattern.search(plain) or name in members:
            station += 1
            if x < strip_x0 - 1e-3:
                outside.append(name)
        elif x >= strip_x0 - 1e-3 and not re.match(r"(TAPCELL|FILLER|DECAP)", master):
            intruders.append(name)
    report.check(station > 0 and not outside, "%d feedthrough cells all in the %.1f um east strip" % (station, strip))
    report.check(not intruders, "no other logic in the east strip%s" % ((" (%d, first %s)" % (len(intruders), intruders[0])) if intruders else ""))


def check_pins(layout, settings, report):
    die_x1 = layout["die"][2]
    groups = [[] for _ in PIN_GROUPS]
    wrong_side, wrong_layer, orphans = [], [], []
    horizontal = settings.get("IO_PLACER_H", "M4").split() + ["M2"]
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] != "M5":
                wrong_layer.append(name)
            continue
        if pin["x"] is None or abs(pin["x"] - die_x1) > 0.5:
            wrong_side.append(name)
        if pin["layer"] not in horizontal:
            wrong_layer.append(name)
        plain = name.replace("\\", "")
        for index, (label, pattern) in enumerate(PIN_GROUPS):
            if re.search(pattern, plain):
                groups[index].append(pin["y"] or 0.0)
                break
        else:
            orphans.append(name)
    report.check(not wrong_side, "every signal pin on the east edge%s" % ((" (not: %s)" % " ".join(wrong_side[:5])) if wrong_side else ""))
    report.check(not wrong_layer, "signal pins on M4 or M2, supply pins on M5%s" % ((" (not: %s)" % " ".join(wrong_layer[:5])) if wrong_layer else ""))
    report.check(not orphans, "every pin in a group%s" % ((" (not: %s)" % " ".join(orphans[:5])) if orphans else ""))
    ordered = all(groups[i] and groups[i + 1] and max(groups[i]) < min(groups[i + 1]) for i in range(len(groups) - 1))
    spans = ", ".join("%s %.0f-%.0f" % (PIN_GROUPS[i][0], min(g), max(g)) for i, g in enumerate(groups) if g)
    report.check(ordered, "pin groups run south to north: %s um" % spans)


def check_layers(layout, settings, report):
    low, high = settings.get("MIN_ROUTING_LAYER", "?"), settings.get("MAX_ROUTING_LAYER", "?")
    report.check(low == "M2" and high == "M5", "routing layers %s to %s in the flow settings" % (low, high))
    top_special = max((layer_number(l) for l in layout["special_layers"]), default=0)
    top_wire = max((layer_number(l) for l in layout["wire_layers"]), default=0)
    routed = ("signals up to M%d" % top_wire) if top_wire else "signals not routed yet"
    report.check(top_special <= 5 and top_wire <= 5, "no wire above M5 (grid up to M%d, %s)" % (top_special, routed))


def check_chains(layout, settings, report):
    components = layout["components"]
    pin_net = {}
    loads = {}
    for net, terms in layout["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                pin_net[pin] = net
            else:
                loads.setdefault(net, []).append((inst, pin))
    output_net = {}
    for net, terms in layout["nets"].items():
        for inst, pin in terms:
            if inst != "PIN" and pin in ("Y", "QN"):
                output_net[(inst, pin)] = net

    def follow(net, seen):
        found = []
        for inst, pin in loads.get(net, []):
            master = components.get(inst, ("",))[0]
            if pin == "SI" and master.startswith("SDFH"):
                found.append(("flop", inst))
            elif pin == "A" and master.startswith(("BUF", "INV", "HB", "CKINV", "CKBUF")) and (inst, "Y") in output_net and inst not in seen:
                seen.add(inst)
                found.extend(follow(output_net[(inst, "Y")], seen))
        for name, pnet in pin_net.items():
            if pnet == net and name.replace("\\", "").startswith("scan_out"):
                found.append(("port", name.replace("\\", "")))
        return found

    chain_count = int(settings.get("SCAN_CHAINS", "16"))
    lengths = []
    visited = set()
    broken = []
    for index in range(chain_count):
        port = "scan_in[%d]" % index
        net = pin_net.get(port) or pin_net.get("scan_in\\[%d\\]" % index)
        length = 0
        ended = False
        while net is not None:
            targets = follow(net, set())
            flops = [t for t in targets if t[0] == "flop"]
            ports = [t for t in targets if t[0] == "port"]
            if len(flops) == 1 and flops[0][1] not in visited:
                inst = flops[0][1]
                visited.add(inst)
                length += 1
                net = output_net.get((inst, "QN"))
            elif not flops and ports == [("port", "scan_out[%d]" % index)]:
                ended = True
                break
            else:
                break
        lengths.append(length)
        if not ended:
            broken.append(index)
    scan_flops = {name for name, entry in components.items() if entry[0].startswith("SDFH")}
    report.check(not broken, "%d chains run from scan_in to scan_out%s" % (chain_count, (" (broken: %s)" % broken) if broken else ""))
    report.check(visited == scan_flops, "every one of %d scan flops on exactly one chain (%d found)" % (len(scan_flops), len(visited)))
    if lengths and min(lengths) > 0:
        report.check(max(lengths) / min(lengths) <= CHAIN_SPREAD_MAX, "chain lengths %d to %d" % (min(lengths), max(lengths)))
    plain = [name for name, entry in components.items() if re.match(r"DFF", entry[0])]
    not_sync = [name for name in plain if not re.search(r"(^|[./])u_[A-Za-z0-9_]*sync[A-Za-z0-9_]*[./]", name.replace("\\", ""))]
    report.check(not not_sync, "plain flip-flops only in synchronizers (%d plain%s)" % (len(plain), (", first outside: %s" % not_sync[0]) if not_sync else ""))

    se_fanout = []
    for net, terms in layout["nets"].items():
        count = sum(1 for inst, pin in terms if pin == "SE")
        if count:
            se_fanout.append((count, net))
    worst = max(se_fanout) if se_fanout else (0, "")
    report.check(worst[0] <= SE_FANOUT_MAX, "scan_en reaches its pins through a buffer tree (largest fanout %d on %s)" % worst)


def main():
    parser = argparse.ArgumentParser(description="Checks a placed partition against its floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--outline-log")
    args = parser.parse_args()

    settings = read_config(args.config)
    sizes = read_lef_sizes(args.lef_dir)
    layout = read_def(args.def_file)
    report = Report()
    core = check_utilization(layout, sizes, settings, args.outline_log, report)
    macro_boxes = check_macros(layout, sizes, settings, core, report)
    check_keepouts(layout, sizes, settings, core, macro_boxes, report)
    check_pins(layout, settings, report)
    check_layers(layout, settings, report)
    check_chains(layout, settings, report)
    print("%d failed" % report.failures)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
