#!/usr/bin/env python3

import argparse
import glob
import math
import os
import re
import sys

# Circular-buffer pairs from west to east in each row, as (third, west bank,
# east bank). The middle third stands in the north row alone, and the south
# row keeps its ends, so that the core between them is open below the band.
NORTH_PAIRS = [(0, 0, 1), (1, 0, 1), (1, 2, 3), (2, 0, 1)]
SOUTH_PAIRS = [(0, 2, 3), (2, 2, 3)]
PAIR_ORIENTATION = {("north", "west"): "FN", ("north", "east"): "N", ("south", "west"): "S", ("south", "east"): "FS"}
BACK_GAP_MAX = 1.2
TABLE_ORIENTATIONS = ["FN", "N"]
PIN_GROUPS = [
    ("fti", r"^fti_"),
    ("dsp", r"^dsp_"),
    ("ctl, scan", r"^(ctl_|scan_|clk_core$|rst_core_n$|test_mode$)"),
    ("ret", r"^ret_"),
    ("fto", r"^fto_"),
]
CLUSTER_PINS = [
    ("south", r"^(s_axis_|clk_core$|rst_core_n$|scan_|test_mode$)"),
    ("north", r"^m[01]_axis_"),
    ("west", r"^(ctl_|clk_ctl$|rst_ctl_n$)"),
]
PARTITION_ORIENTATIONS = {"u_part0": "N", "u_part1": "N", "u_part2": "FN", "u_part3": "FN"}
CHANNEL_MAX = 10.0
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
            settings[match.group(1)] = match.group(2).replace("$$", "$")
    return settings


def read_lef_sizes(lef_dir, extra_files):
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")) + extra_files:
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
        return [], None

    width, height = sizes["fakeram_256x128"]
    for (bank, third), (name, status, x, y, orient) in sorted(banks.items()):
        # The pins of an SRAM flipped in y sit half a track higher in its own frame.
        track_offset = TRACK_M4 / 2 if orient in ("S", "FS") else 0.0
        report.check(status in ("FIXED", "FIRM") and on_grid(x, SITE_WIDTH) and on_grid(y, TRACK_M4, track_offset),
                     "bank %d third %d %s at (%.3f, %.3f) is on the site grid and its pins on M4 tracks" % (bank, third, status, x, y))

    # PAIRS AND ROWS
    channel_planned = float(settings.get("SRAM_CHANNEL", "15"))
    rows = {}
    for row, pairs in (("north", NORTH_PAIRS), ("south", SOUTH_PAIRS)):
        rows[row] = []
        for third, west_bank, east_bank in pairs:
            west, east = banks[(west_bank, third)], banks[(east_bank, third)]
            report.check(west[4] == PAIR_ORIENTATION[(row, "west")] and east[4] == PAIR_ORIENTATION[(row, "east")],
                         "%s pair of third %d: bank %d %s and bank %d %s face each other" % (row, third, west_bank, west[4], east_bank, east[4]))
            channel = east[2] - (west[2] + width)
            report.check(abs(channel - channel_planned) < 0.1 and abs(west[3] - east[3]) < 1e-3,
                         "%s pair of third %d: pin channel %.2f um (planned %.1f)" % (row, third, channel, channel_planned))
            rows[row].append((west[2], east[2] + width, west[3]))
    north_y = min(entry[2] for entry in rows["north"])
    south_top = max(entry[2] for entry in rows["south"]) + height
    report.check(all(abs(entry[2] - north_y) < 1e-3 for entry in rows["north"]) and core[3] - (north_y + height) < 2.2,
                 "north row at y %.2f, within a track step of the core's top" % north_y)
    south_gap = float(settings.get("SOUTH_ROW_GAP", "0"))
    south_clear = rows["south"][0][2] - core[1]
    report.check(all(abs(entry[2] + height - south_top) < 1e-3 for entry in rows["south"]) and south_gap - 1e-3 <= south_clear < south_gap + 2.17,
                 "south row at y %.2f, %.2f um clear of the core's bottom (at least %.2f)" % (south_top - height, south_clear, south_gap))
    band = north_y - south_top
    report.check(band >= 30.0, "central band %.1f um between the rows" % band)

    north = rows["north"]
    gaps = [north[i + 1][0] - north[i][1] for i in range(len(north) - 1)]
    report.check(abs(north[0][0] - core[0]) < 0.1 and all(0 <= gap <= BACK_GAP_MAX for gap in gaps),
                 "north row pairs stand back to back from the core's west edge (gaps %s um)" % " ".join("%.2f" % gap for gap in gaps))
    first_south, last_south = rows["south"]
    report.check(abs(first_south[0] - north[0][0]) < 1e-3,
                 "first third: north and south pairs share their x, so its 4:1 select is local")
    strip = float(settings.get("FT_STRIP_WIDTH", "5.4"))
    east_gap = core[2] - strip - last_south[1]
    report.check(0 <= east_gap <= BACK_GAP_MAX, "last third: south pair %.2f um short of the feedthrough strip" % east_gap)
    report.check(last_south[0] - first_south[1] >= north[2][1] - north[1][0],
                 "open area %.1f um wide below the band, under the middle third" % (last_south[0] - first_south[1]))

    block_x1 = north[-1][1]
    # The upper table pair may be flipped to fit under the core's top.
    pairs = {}
    for entry in tables:
        pairs.setdefault(round(entry[3], 3), []).append(entry)
    facing = len(pairs) == 2 and all(
        sorted(entry[4] for entry in pair) in (sorted(TABLE_ORIENTATIONS), ["FS", "S"]) for pair in pairs.values())
    for pair in pairs.values():
        pair.sort(key=lambda entry: entry[2])
        facing = facing and len(pair) == 2 and pair[0][4] in ("FN", "S") and pair[1][4] in ("N", "FS")
    report.check(facing, "table SRAMs are two face-to-face pairs (%s)" % " ".join(sorted(entry[4] for entry in tables)))
    off_track = [entry[0] for entry in tables if entry[1] not in ("FIXED", "FIRM") or not on_grid(entry[2], SITE_WIDTH)
                 or not on_grid(entry[3], TRACK_M4, TRACK_M4 / 2 if entry[4] in ("S", "FS") else 0.0)]
    report.check(not off_track, "table SRAMs fixed on the site grid with their pins on M4 tracks%s" % ((" (not: %s)" % " ".join(off_track)) if off_track else ""))
    report.check(all(entry[2] >= block_x1 and entry[3] >= north_y - 1e-3 for entry in tables),
                 "table SRAMs stand in the north row east of the circular-buffer pairs")

    boxes = []
    for master, status, x, y, orient in layout["components"].values():
        if master in ("fakeram_256x128", "fakeram_256x64"):
            w, h = sizes[master]
            boxes.append((x, y, x + w, y + h))
    return boxes, (south_top, north_y)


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


def check_pins(layout, settings, band, report):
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
    # Only the feedthrough station, in the east strip, meets the fti and fto
    # pins, so they face the SRAM rows, and every other pin faces the band.
    if band and all(groups):
        band_y0, band_y1 = band
        facing = max(groups[0]) < band_y0 and min(groups[4]) > band_y1 \
            and all(band_y0 < y < band_y1 for group in groups[1:4] for y in group)
        report.check(facing, "fti below y %.1f, fto above y %.1f, the rest between them facing the band" % (band_y0, band_y1))


def check_layers(layout, settings, report):
    low, high = settings.get("MIN_ROUTING_LAYER", "?"), settings.get("MAX_ROUTING_LAYER", "?")
    report.check(low == "M2" and high == "M5", "routing layers %s to %s in the flow settings" % (low, high))
    top_special = max((layer_number(l) for l in layout["special_layers"]), default=0)
    top_wire = max((layer_number(l) for l in layout["wire_layers"]), default=0)
    routed = ("signals up to M%d" % top_wire) if top_wire else "signals not routed yet"
    report.check(top_special <= 5 and top_wire <= 5, "no wire above M5 (grid up to M%d, %s)" % (top_special, routed))


def net_terms(layout):
    pin_net = {}
    loads = {}
    net_of = {}
    for net, terms in layout["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                pin_net[pin.replace("\\", "")] = net
            else:
                loads.setdefault(net, []).append((inst, pin))
                net_of[(inst, pin)] = net
    return pin_net, loads, net_of


def clock_port(layout, net_of, port_of_net, flop):
    """Follows a flop's clock back through clock gates, buffers and inverters to a port."""
    components = layout["components"]
    net = net_of.get((flop, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        if net in port_of_net:
            return port_of_net[net]
        source = layout["drivers"].get(net)
        if source is None:
            return None
        inst, pin = source
        master = components.get(inst, ("",))[0]
        if master.startswith("ICG"):
            net = net_of.get((inst, "CLK"))
        elif master.startswith(("BUF", "HB", "INV", "CKINV")):
            net = net_of.get((inst, "A"))
        else:
            return None
    return None


def check_chains(layout, settings, report):
    components = layout["components"]
    pin_net, loads, net_of = net_terms(layout)
    port_of_net = {net: name for name, net in pin_net.items()}
    output_net = {}
    for (inst, pin), net in net_of.items():
        if pin in ("Y", "QN"):
            output_net[(inst, pin)] = net
    layout["drivers"] = {net: key for key, net in net_of.items() if key[1] in ("Y", "GCLK")}

    def follow(net, seen):
        found = []
        for inst, pin in loads.get(net, []):
            master = components.get(inst, ("",))[0]
            if pin == "SI" and master.startswith("SDFH"):
                found.append(("flop", inst))
            elif pin == "A" and master.startswith(("BUF", "INV", "HB", "CKINV", "CKBUF")) and (inst, "Y") in output_net and inst not in seen:
                seen.add(inst)
                found.extend(follow(output_net[(inst, "Y")], seen))
        port = port_of_net.get(net)
        if port and port.startswith("scan_out"):
            found.append(("port", port))
        return found

    chain_count = int(settings.get("SCAN_CHAINS", "16"))
    chains = []
    visited = set()
    broken = []
    for index in range(chain_count):
        net = pin_net.get("scan_in[%d]" % index)
        members = []
        ended = False
        while net is not None:
            targets = follow(net, set())
            flops = [t for t in targets if t[0] == "flop"]
            ports = [t for t in targets if t[0] == "port"]
            if len(flops) == 1 and flops[0][1] not in visited:
                inst = flops[0][1]
                visited.add(inst)
                members.append(inst)
                net = output_net.get((inst, "QN"))
            elif not flops and ports == [("port", "scan_out[%d]" % index)]:
                ended = True
                break
            else:
                break
        chains.append(members)
        if not ended:
            broken.append(index)
    scan_flops = {name for name, entry in components.items() if entry[0].startswith("SDFH")}
    report.check(not broken, "%d chains run from scan_in to scan_out%s" % (chain_count, (" (broken: %s)" % broken) if broken else ""))
    report.check(visited == scan_flops, "every one of %d scan flops on exactly one chain (%d found)" % (len(scan_flops), len(visited)))

    # CHAIN CLOCKS
    # Every flop of a chain must hang on one clock port, and chain lengths are
    # compared among the chains of one clock.
    by_clock = {}
    mixed = []
    for index, members in enumerate(chains):
        clocks = {}
        for inst in members:
            clock = clock_port(layout, net_of, port_of_net, inst) or "none"
            clocks[clock] = clocks.get(clock, 0) + 1
        if len(clocks) != 1 or "none" in clocks:
            mixed.append("%d (%s)" % (index, ", ".join("%s %d" % item for item in sorted(clocks.items()))))
        if clocks:
            clock = max(clocks, key=clocks.get)
            by_clock.setdefault(clock, []).append((index, len(members)))
    report.check(not mixed, "every chain on one clock%s" % ((" (mixed: %s)" % "; ".join(mixed)) if mixed else ""))
    for clock, entries in sorted(by_clock.items()):
        indexes = [index for index, length in entries]
        lengths = [length for index, length in entries]
        if len(entries) == 1:
            report.check(lengths[0] > 0, "%s: chain %d of %d flops" % (clock, indexes[0], lengths[0]))
        elif min(lengths) > 0:
            report.check(max(lengths) / min(lengths) <= CHAIN_SPREAD_MAX,
                         "%s: chains %s, lengths %d to %d" % (clock, " ".join(map(str, indexes)), min(lengths), max(lengths)))

    keep_plain = re.compile(settings.get("SCAN_KEEP_PLAIN", r"(^|[./])u_[A-Za-z0-9_]*(sync|reset)[A-Za-z0-9_]*[./](meta|sync)[$]"))
    plain = [name for name, entry in components.items() if re.match(r"DFF", entry[0])]
    not_sync = [name for name in plain if not keep_plain.search(name.replace("\\", ""))]
    report.check(not not_sync, "plain flip-flops only in synchronizer stages (%d plain%s)" % (len(plain), (", first outside: %s" % not_sync[0]) if not_sync else ""))
    on_chain = [inst for inst in visited if keep_plain.search(inst.replace("\\", ""))]
    last_sync = [index for index, members in enumerate(chains) if members and keep_plain.search(members[-1].replace("\\", ""))]
    report.check(not on_chain and not last_sync, "no synchronizer stage on a chain, and none ends one%s"
                 % ((" (%s)" % " ".join((on_chain + [str(i) for i in last_sync])[:5])) if on_chain or last_sync else ""))

    se_fanout = []
    for net, terms in layout["nets"].items():
        count = sum(1 for inst, pin in terms if pin == "SE")
        if count:
            se_fanout.append((count, net))
    worst = max(se_fanout) if se_fanout else (0, "")
    report.check(worst[0] <= SE_FANOUT_MAX, "scan_en reaches its pins through a buffer tree (largest fanout %d on %s)" % worst)


def check_cluster_floorplan(layout, sizes, settings, outline_log, report):
    partitions = {name: entry for name, entry in layout["components"].items() if entry[0] == "balsam_part"}
    report.check(sorted(partitions) == sorted(PARTITION_ORIENTATIONS), "four partitions u_part0 to u_part3 (%s)" % " ".join(sorted(partitions)))
    if sorted(partitions) != sorted(PARTITION_ORIENTATIONS):
        return None
    width, height = sizes["balsam_part"]
    for name, (master, status, x, y, orient) in sorted(partitions.items()):
        report.check(status in ("FIXED", "FIRM") and orient == PARTITION_ORIENTATIONS[name],
                     "%s is %s %s at (%.2f, %.2f)" % (name, status, orient, x, y))
    west = [partitions["u_part0"], partitions["u_part1"]]
    east = [partitions["u_part2"], partitions["u_part3"]]
    report.check(abs(west[0][2] - west[1][2]) < 1e-3 and abs(east[0][2] - east[1][2]) < 1e-3
                 and abs(west[0][3] - east[0][3]) < 1e-3 and abs(west[1][3] - east[1][3]) < 1e-3,
                 "partitions stand in two columns and two rows")
    spine_x0 = west[0][2] + width
    spine_x1 = east[0][2]
    channel = west[1][3] - (west[0][3] + height)
    report.check(0 < channel <= CHANNEL_MAX, "channel between north and south partitions %.2f um, at most %.0f" % (channel, CHANNEL_MAX))
    report.check(spine_x1 > spine_x0, "spine %.2f um wide between the pairs (x %.2f to %.2f)" % (spine_x1 - spine_x0, spine_x0, spine_x1))
    if outline_log and os.path.exists(outline_log):
        match = re.search(r"spine ([\d.]+) um wide", open(outline_log).read())
        if match:
            report.check(abs(float(match.group(1)) - (spine_x1 - spine_x0)) < 0.01,
                         "spine width agrees with the outline (%s um)" % match.group(1))

    outside = []
    placed = 0.0
    for name, (master, status, x, y, orient) in layout["components"].items():
        if master == "balsam_part" or x is None:
            continue
        cell_width, cell_height = sizes.get(master, (0.0, 0.0))
        if x < spine_x0 - 1e-3 or x + cell_width > spine_x1 + 1e-3:
            outside.append(name)
        if not re.match(r"(FILLER|DECAP)", master):
            placed += cell_width * cell_height
    report.check(not outside, "every top cell in the spine%s" % ((" (%d outside, first %s)" % (len(outside), outside[0])) if outside else ""))
    rows_outside = [r for r in layout["rows"] if r[0] < spine_x0 - 1e-3 or r[0] + r[2] > spine_x1 + 1e-3]
    report.check(layout["rows"] and not rows_outside, "%d rows, all in the spine" % len(layout["rows"]))
    if layout["rows"]:
        row_y0 = min(r[1] for r in layout["rows"])
        row_y1 = max(r[1] for r in layout["rows"]) + 0.27
        spine_area = (spine_x1 - spine_x0) * (row_y1 - row_y0)
        placed_pct = 100.0 * placed / spine_area
        report.check(placed_pct <= PLACED_UTILIZATION_MAX, "placed spine utilization %.1f%% with taps and repair cells, at most %.0f%%"
                     % (placed_pct, PLACED_UTILIZATION_MAX))
    return (spine_x0, spine_x1, west[0][3] + height, west[1][3])


def check_cluster_pins(layout, settings, geometry, report):
    spine_x0, spine_x1, channel_y0, channel_y1 = geometry
    die_x0, die_y0, die_x1, die_y1 = layout["die"]
    reach = float(settings.get("NORTH_REACH", "60"))
    top_layer = layer_number(settings.get("MAX_ROUTING_LAYER", "M7"))
    misplaced = {side: [] for side, pattern in CLUSTER_PINS}
    counts = {side: 0 for side, pattern in CLUSTER_PINS}
    orphans, wrong_layer = [], []
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        plain = name.replace("\\", "")
        if pin["layer"] is None or layer_number(pin["layer"]) > top_layer:
            wrong_layer.append(plain)
        for side, pattern in CLUSTER_PINS:
            if re.search(pattern, plain):
                break
        else:
            orphans.append(plain)
            continue
        counts[side] += 1
        x, y = pin["x"], pin["y"]
        if x is None:
            misplaced[side].append(plain)
        elif side == "south":
            if abs(y - die_y0) > 0.5 or not spine_x0 <= x <= spine_x1:
                misplaced[side].append(plain)
        elif side == "north":
            if abs(y - die_y1) > 0.5 or not spine_x0 - reach <= x <= spine_x1 + reach:
                misplaced[side].append(plain)
        elif abs(x - die_x0) > 0.5 or not channel_y0 <= y <= channel_y1:
            misplaced[side].append(plain)
    report.check(not orphans, "every pin belongs to an edge%s" % ((" (not: %s)" % " ".join(orphans[:5])) if orphans else ""))
    limits = {
        "south": "within the spine",
        "north": "over the spine and up to %.0f um beside it" % reach,
        "west": "level with the west channel",
    }
    for side, pattern in CLUSTER_PINS:
        wrong = misplaced[side]
        report.check(counts[side] > 0 and not wrong, "%d %s pins %s%s" % (counts[side], side, limits[side],
                     (" (not: %s)" % " ".join(wrong[:5])) if wrong else ""))
    report.check(not wrong_layer, "signal pins at or below %s%s" % (settings.get("MAX_ROUTING_LAYER", "M7"),
                 (" (not: %s)" % " ".join(wrong_layer[:5])) if wrong_layer else ""))


def check_cluster_layers(layout, settings, report):
    low, high = settings.get("MIN_ROUTING_LAYER", "?"), settings.get("MAX_ROUTING_LAYER", "?")
    report.check(low == "M2" and high == "M7", "routing layers %s to %s in the flow settings" % (low, high))
    top_wire = max((layer_number(l) for l in layout["wire_layers"]), default=0)
    routed = ("signals up to M%d" % top_wire) if top_wire else "signals not routed yet"
    report.check(top_wire <= 7, "no signal wire above M7 (%s)" % routed)


def main():
    parser = argparse.ArgumentParser(description="Checks a placed partition or cluster against its floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block")
    parser.add_argument("--outline-log")
    args = parser.parse_args()

    settings = read_config(args.config)
    sizes = read_lef_sizes(args.lef_dir, args.lef)
    layout = read_def(args.def_file)
    report = Report()
    if settings.get("DESIGN_NAME") == "balsam_cluster":
        geometry = check_cluster_floorplan(layout, sizes, settings, args.outline_log, report)
        if geometry:
            check_cluster_pins(layout, settings, geometry, report)
        check_cluster_layers(layout, settings, report)
    else:
        core = check_utilization(layout, sizes, settings, args.outline_log, report)
        macro_boxes, band = check_macros(layout, sizes, settings, core, report)
        check_keepouts(layout, sizes, settings, core, macro_boxes, report)
        check_pins(layout, settings, band, report)
        check_layers(layout, settings, report)
    check_chains(layout, settings, report)
    print("%d failed" % report.failures)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
