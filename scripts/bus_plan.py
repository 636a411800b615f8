#!/usr/bin/env python3
import argparse
import csv
import math
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
CORNERS = ("SS", "FF")
MODES = ("func", "shift")
BUS_PORT = re.compile(r"^(dsp|fti|ret|fto)_")
BIT = re.compile(r"^(\w+)\[(\d+)\]$")
NAME_BIT = re.compile(r"data\\?\[(\d+)\\?\]")

# MARGINS
# Ranges are whole blocks of BLOCK_BITS pins in edge order, joined while the
# range keeps RANGE_WINDOW ps between what the outside takes and what the inside
# leaves, and halved where one block cannot keep it. A budget gives the outside up
# to OUTSIDE_MARGIN ps, never more than half the window, and the inside the rest.
BLOCK_BITS = 8
RANGE_WINDOW = 10.0
OUTSIDE_MARGIN = 10.0

# A pin with no path on either side (dsp_last, read only by an assertion) keeps
# the freeze's split, so that it is still constrained.
UNTIMED = {"max": 450, "min": 0}

# Stations of each hop: sending registers, station, receiving registers. A
# partition's own registers are named with the copy.
HOPS = {
    "dsp0": ("u_dsp_reg0", "u_dsp_station0", "u_part0/u_dsp_port"),
    "dsp1": ("u_dsp_reg1", "u_part0/u_ft_station", "u_part1/u_dsp_port"),
    "dsp2": ("u_dsp_reg2", "u_dsp_station2", "u_part2/u_dsp_port"),
    "dsp3": ("u_dsp_reg3", "u_part2/u_ft_station", "u_part3/u_dsp_port"),
    "ret0": ("u_part0/u_ret_port", "u_part1/u_ft_station", "u_ret_reg0"),
    "ret1": ("u_part1/u_ret_port", "u_ret_station1", "u_ret_reg1"),
    "ret2": ("u_part2/u_ret_port", "u_part3/u_ft_station", "u_ret_reg2"),
    "ret3": ("u_part3/u_ret_port", "u_ret_station3", "u_ret_reg3"),
}

SDC_FILES = {
    # The flow keeps the freeze's 450 ps budgets until a layout built with these
    # routes clean (runs/balsam_part_grid_ports.rst).
    "func": ["constraints/balsam_part.func.sdc"],
    "shift": ["constraints/balsam_part.shift.sdc"],
}
FRAGMENT = "constraints/balsam_part.bus_budgets.{mode}.sdc"
FIGURES = "doc/bus_plan_figures.inc"
TOML = "signoff/balsam_part.toml"
BLOCK_HEAD = "# BUS PORT BUDGETS"
TOML_HEAD = "# BUS PORT BUDGETS"
TOML_END = "# CONTROL PORT BUDGETS"


def read_table(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def number(text):
    return None if text in ("-", "", None) else float(text)


def port_key(name):
    found = BIT.match(name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


# WINDOWS
# For every bus pin, over both corners: the largest maximum delay the outside
# takes in any copy, the least the inside leaves, and the same for the minimum
# delay. The inside is the partition alone, as its own sign-off sees it.
def pin_windows(data, mode):
    windows = {}

    def window(port):
        return windows.setdefault(port, {"outside_max": -math.inf, "inside_max": math.inf,
                                         "inside_min": -math.inf, "outside_min": math.inf})

    for corner in CORNERS:
        for row in read_table(data / f"pins_{corner}_{mode}.tsv"):
            if not BUS_PORT.match(row["port"]):
                continue
            entry = window(row["port"])
            entry["direction"] = row["direction"]
            for key, pick in (("outside_max", max), ("outside_min", min)):
                value = number(row[key])
                if value is not None:
                    entry[key] = pick(entry[key], value)
        for row in read_table(data / f"inside_{corner}_{mode}.tsv"):
            entry = window(row["port"])
            entry["direction"] = row["direction"]
            for key, pick in (("inside_max", min), ("inside_min", max)):
                value = number(row[key])
                if value is not None:
                    entry[key] = pick(entry[key], value)
    return windows


def both_timed(entry, limit):
    return math.isfinite(entry[f"outside_{limit}"]) and math.isfinite(entry[f"inside_{limit}"])


def range_window(entries, limit):
    timed = [entry for entry in entries if both_timed(entry, limit)]
    if not timed:
        return None
    if limit == "max":
        return min(entry["inside_max"] for entry in timed) - max(entry["outside_max"] for entry in timed)
    return min(entry["outside_min"] for entry in timed) - max(entry["inside_min"] for entry in timed)


def fits(entries, limits):
    for limit in limits:
        window = range_window(entries, limit)
        if window is not None and window < RANGE_WINDOW:
            return False
    return True


# One budget for a range: the value, the outside's and the inside's margins
def budget(entries, limit):
    timed = [entry for entry in entries if both_timed(entry, limit)]
    if not timed:
        return None
    window = range_window(timed, limit)
    margin = min(OUTSIDE_MARGIN, window / 2.0)
    if limit == "max":
        outside = max(entry["outside_max"] for entry in timed)
        value = math.ceil(outside + margin)
        return value, value - outside, min(entry["inside_max"] for entry in timed) - value
    outside = min(entry["outside_min"] for entry in timed)
    value = math.floor(outside - margin)
    return value, outside - value, value - max(entry["inside_min"] for entry in timed)


# Ranges in edge order: blocks are joined while the range keeps its window, and a
# lone block that cannot keep it is split into halves in the same way.
def split_edge(bits, ordered, block, limits):
    spans = []
    start = 0
    while start < len(ordered):
        end = min(start + block, len(ordered))
        while end < len(ordered) and fits([bits[b] for b in ordered[start:end + block]], limits):
            end = min(end + block, len(ordered))
        if end - start == block and block > 1 and not fits([bits[b] for b in ordered[start:end]], limits):
            spans += split_edge(bits, ordered[start:end], block // 2, limits)
        else:
            spans.append((ordered[start], ordered[end - 1]))
        start = end
    return spans


def derive(data, mode):
    windows = pin_windows(data, mode)
    groups = defaultdict(dict)
    for port, entry in windows.items():
        base, bit = port_key(port)
        groups[base][bit] = entry
    limits = ("max", "min") if mode == "func" else ("min",)
    budgets = []
    for base in sorted(groups):
        bits = groups[base]
        direction = next(iter(bits.values()))["direction"]
        if None in bits:
            spans = [(None, None)]
        else:
            spans = split_edge(bits, sorted(bits), BLOCK_BITS, limits)
        for low, high in spans:
            entries = [bits[None]] if low is None else [bits[b] for b in range(low, high + 1)]
            item = {"base": base, "direction": direction, "low": low, "high": high}
            for limit in limits:
                result = budget(entries, limit)
                if result is None:
                    item[limit] = (UNTIMED[limit], None, None, None)
                    continue
                value, outside_margin, inside_margin = result
                if mode == "shift" or limit == "min":
                    # A minimum budget stays at most zero, so that no hold check of the
                    # partition is taken on trust from the outside; the outside's margin
                    # then grows by the difference.
                    if value > 0:
                        outside_margin += value
                        inside_margin -= value
                        value = 0
                item[limit] = (value, outside_margin, inside_margin, range_window(entries, limit))
            budgets.append(item)
    return budgets


# TEXT OF THE CONSTRAINTS
def port_list(item):
    if item["low"] is None:
        return item["base"]
    return " ".join(f"{item['base']}[{bit}]" for bit in range(item["low"], item["high"] + 1))


def range_name(item):
    if item["low"] is None:
        return item["base"]
    return f"{item['base']}[{item['high']}:{item['low']}]"


def sdc_lines(budgets):
    lines = []
    for item in budgets:
        command = "set_input_delay" if item["direction"] == "input" else "set_output_delay"
        for limit in ("max", "min"):
            if limit in item:
                lines.append(f"{command} {{*}}$core -{limit} {item[limit][0]} [get_ports {{{port_list(item)}}}]")
    return lines


def sdc_block(budgets, run):
    return [BLOCK_HEAD,
            f"# Written by scripts/bus_plan.py from flat timing of the routed layouts at {run}.",
            "# Each range of pins along the edge keeps the margins of doc/bus_plan.rst."] + sdc_lines(budgets)


def fragment_text(budgets, mode, run):
    return "\n".join([f"# Bus port budgets of balsam_part in {mode} mode, written by scripts/bus_plan.py",
                      f"# from flat timing of the routed layouts at {run}. The same lines stand in",
                      f"# {' and '.join(SDC_FILES[mode])}, after {{*}}$core is set.",
                      ""] + sdc_lines(budgets)) + "\n"


def replace_block(text, block, path):
    lines = text.split("\n")
    if BLOCK_HEAD not in lines:
        raise SystemExit(f"{path}: no '{BLOCK_HEAD}' section")
    start = lines.index(BLOCK_HEAD)
    end = start
    while end < len(lines) and lines[end].strip():
        end += 1
    return "\n".join(lines[:start] + block + lines[end:])


# Tightest port entries that every range of a group keeps: the SDC's minimum
# at most the first value and its maximum at least the second
def toml_block(budgets):
    groups = defaultdict(lambda: {"input": {}, "output": {}})
    for item in budgets:
        side = groups[item["base"]][item["direction"]]
        if "max" in item:
            side["max"] = min(side.get("max", math.inf), item["max"][0])
        if "min" in item:
            side["min"] = max(side.get("min", -math.inf), item["min"][0])
    lines = [TOML_HEAD,
             "# Written by scripts/bus_plan.py: for each group, the least maximum and the",
             "# greatest minimum of its ranges' budgets (doc/bus_plan.rst)."]
    for base in sorted(groups):
        for side, limits in groups[base].items():
            if not limits:
                continue
            name = base + "*" if base.endswith("_data") else base
            low = limits.get("min", 0)
            lines += ["[[timing.port]]", f'name = "{name}"', 'modes = ["func"]',
                      f"{side}_ns = [{low / 1000:.3f}, {limits['max'] / 1000:.3f}]", ""]
    return lines


def replace_toml(text):
    lines = text.split("\n")
    if TOML_HEAD not in lines or TOML_END not in lines:
        raise SystemExit(f"{TOML}: no '{TOML_HEAD}' or '{TOML_END}' section")
    start = lines.index(TOML_HEAD)
    end = lines.index(TOML_END)
    return lines[:start], lines[end:]


# GEOMETRY
def partition_places(data):
    places = {}
    for row in read_table(data / "geometry_partitions.tsv"):
        places[row["instance"]] = (row["orient"], float(row["x_min"]), float(row["y_min"]), float(row["x_max"]))
    return places


def to_cluster(places, copy, point):
    orient, x_min, y_min, x_max = places[copy]
    x, y = point
    return (x_max - x, y_min + y) if orient == "MY" else (x_min + x, y_min + y)


def point(text):
    x, y = text.split(",")
    return float(x), float(y)


def bit_of(name):
    found = NAME_BIT.search(name) or BIT.match(name.split("/")[-1])
    if not found:
        return None
    return int(found.group(found.lastindex))


class Geometry:
    """Wire, layers and repeaters of every data bit, segment by segment."""

    def __init__(self, data):
        self.places = partition_places(data)
        self.part = read_table(data / "geometry_part.tsv")
        self.top = read_table(data / "geometry_top.tsv")
        self.stations = {row["group"]: row for row in read_table(data / "geometry_top_stations.tsv")}
        self.part_stations = {row["group"]: row for row in read_table(data / "geometry_part_stations.tsv")}

    def station_place(self, name):
        if "/" in name:
            copy, group = name.split("/")
            row = self.part_stations[group]
            return to_cluster(self.places, copy, (float(row["x_mean"]), float(row["y_mean"])))
        row = self.stations[name]
        return float(row["x_mean"]), float(row["y_mean"])

    # Data bit segments inside the partition: pin to register, or register to pin
    def inside(self, copy, start, sink):
        segments = {}
        for row in self.part:
            if not (re.match(start, row["start"]) and re.match(sink, row["sink"])):
                continue
            bit = bit_of(row["start"]) if "data" in row["start"] else bit_of(row["sink"])
            if bit is None:
                continue
            sites = [to_cluster(self.places, copy, point(site.split("@")[1])) for site in row["repeater_sites"].split()]
            known = segments.get(bit)
            if known is None or float(row["wire_um"]) > known["wire"]:
                segments[bit] = {"wire": float(row["wire_um"]), "repeaters": {"part": int(row["repeaters"])},
                                 "layers": layer_lengths(row["layers"]), "sites": {"part": sites}, "over": 0.0}
        return segments

    def outside(self, start, sink):
        segments = {}
        for row in self.top:
            if not (re.match(start, row["start"]) and re.match(sink, row["sink"])):
                continue
            bit = bit_of(row["start"]) if bit_of(row["start"]) is not None else bit_of(row["sink"])
            if bit is None:
                continue
            sites = [point(site.split("@")[1]) for site in row["repeater_sites"].split()]
            known = segments.get(bit)
            if known is None or float(row["wire_um"]) > known["wire"]:
                segments[bit] = {"wire": float(row["wire_um"]), "repeaters": {"top": int(row["repeaters"])},
                                 "layers": layer_lengths(row["layers"]), "sites": {"top": sites},
                                 "over": float(row["over_partitions_um"])}
        return segments


def layer_lengths(text):
    lengths = {}
    for item in text.split():
        layer, length = item.split(":")
        lengths[layer] = float(length)
    return lengths


def join_segments(*parts):
    bits = set.intersection(*(set(part) for part in parts)) if parts else set()
    joined = {}
    for bit in bits:
        layers = defaultdict(float)
        repeaters = defaultdict(int)
        sites = defaultdict(list)
        for part in parts:
            for layer, length in part[bit]["layers"].items():
                layers[layer] += length
            for level, count in part[bit]["repeaters"].items():
                repeaters[level] += count
            for level, places in part[bit]["sites"].items():
                sites[level] += places
        joined[bit] = {"wire": sum(part[bit]["wire"] for part in parts), "repeaters": repeaters,
                       "layers": layers, "sites": sites, "over": sum(part[bit]["over"] for part in parts)}
    return joined


DATA_PIN = r"{}_data\["
REGISTER = r"{}[./].*data\\?\[.*/(D|QN?)$"


def hop_segments(geometry, bus, hop):
    sender, station, receiver = HOPS[bus]
    ends = (sender, station) if hop == 1 else (station, receiver)
    parts = []
    source, sink = ends
    # first end, out of a partition
    if "/" in source:
        copy, group = source.split("/")
        pin = "fto" if group == "u_ft_station" else "ret"
        parts.append(geometry.inside(copy, rf"^{group}[./].*data", DATA_PIN.format(pin)))
        top_start = rf"^{copy}/{pin}_data\["
    else:
        top_start = rf"^{source}[./].*data"
    if "/" in sink:
        copy, group = sink.split("/")
        pin = "fti" if group == "u_ft_station" else "dsp"
        top_sink = rf"^{copy}/{pin}_data\["
        parts.append(geometry.outside(top_start, top_sink))
        parts.append(geometry.inside(copy, DATA_PIN.format(pin), rf"^{group}[./].*data.*/D$"))
    else:
        parts.append(geometry.outside(top_start, rf"^{sink}[./].*data.*/D$"))
    return join_segments(*parts)


def hop_delays(data):
    delays = {}
    for corner in CORNERS:
        for mode in MODES:
            path = data / f"hops_{corner}_{mode}.tsv"
            if not path.exists():
                continue
            for row in read_table(path):
                delays[(corner, mode, row["bus"], int(row["hop"]), row["direction"])] = row
    return delays


# FIGURES FOR THE DOCUMENT
def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def where(place):
    return f"{place[0]:.0f}, {place[1]:.0f}"


def layer_share(layers):
    total = sum(layers.values()) or 1.0
    ordered = sorted(layers.items(), key=lambda item: -item[1])
    return ", ".join(f"{layer} {100 * length / total:.0f}%" for layer, length in ordered if length / total >= 0.05)


def site_span(sites):
    if not sites:
        return "none"
    xs = [site[0] for site in sites]
    ys = [site[1] for site in sites]
    return f"x {min(xs):.0f} to {max(xs):.0f}, y {min(ys):.0f} to {max(ys):.0f}"


def figures(data, budgets, run):
    geometry = Geometry(data)
    delays = hop_delays(data)
    lines = [f".. Written by scripts/bus_plan.py from the routed layouts and flat timing at {run}.", ""]

    lines += ["Stations", "~~~~~~~~", "",
              "Register groups by their mean place in the cluster (um, lower left at the origin).", ""]
    rows = []
    for bus, (sender, station, receiver) in HOPS.items():
        rows.append([f"``{bus}``"] + [f"``{name}`` ({where(geometry.station_place(name))})"
                                      for name in (sender, station, receiver)])
    lines += table(["bus", "sending register", "station", "receiving register"], rows, [8, 30, 30, 30])

    lines += ["Wire and repeaters", "~~~~~~~~~~~~~~~~~~", "",
              "Data bits of each hop, register to register, over both levels (median and largest over",
              "the 128 bits).", ""]
    rows = []
    for bus in HOPS:
        for hop in (1, 2):
            bits = hop_segments(geometry, bus, hop)
            if not bits:
                rows.append([f"``{bus}``", str(hop), "not traced", "", "", "", "", "", ""])
                continue
            wires = [bit["wire"] for bit in bits.values()]
            layers = defaultdict(float)
            sites = defaultdict(list)
            for bit in bits.values():
                for layer, length in bit["layers"].items():
                    layers[layer] += length
                for level, places in bit["sites"].items():
                    sites[level] += places
            counts = []
            for level in ("top", "part"):
                numbers = [bit["repeaters"].get(level, 0) for bit in bits.values()]
                counts.append(f"{statistics.median(numbers):.0f}, {max(numbers)}")
            over = [bit["over"] for bit in bits.values()]
            rows.append([f"``{bus}``", str(hop), f"{statistics.median(wires):.0f}, {max(wires):.0f}",
                         f"{statistics.median(over):.0f}, {max(over):.0f}", counts[0], counts[1], layer_share(layers),
                         site_span(sites["top"]), site_span(sites["part"])])
    lines += table(["bus", "hop", "wire (um)", "top's wire over partitions (um)", "repeaters in the top",
                    "repeaters in partitions", "layers (share of wire)", "top repeater sites (um)",
                    "partition repeater sites (um)"],
                   rows, [7, 4, 8, 8, 8, 8, 22, 17, 17])

    lines += ["Hop timing", "~~~~~~~~~~", "",
              "Worst register-to-register path of each hop in func (data forward), delay from the",
              "launching clock pin and slack, in ps.", ""]
    rows = []
    for bus in HOPS:
        for hop in (1, 2):
            row = [f"``{bus}``", str(hop)]
            for corner in CORNERS:
                found = delays.get((corner, "func", bus, hop, "data"))
                row += [f"{found['max_delay']}, {found['setup_slack']}", f"{found['min_delay']}, {found['hold_slack']}"] \
                    if found else ["not run", "not run"]
            rows.append(row)
    lines += table(["bus", "hop", "SS setup: delay, slack", "SS hold: delay, slack",
                    "FF setup: delay, slack", "FF hold: delay, slack"], rows)

    for mode in MODES:
        lines += [f"Budgets in {mode}", "~" * len(f"Budgets in {mode}"), "",
                  "Delay outside the pin after the mean clock arrival, in ps, with the margins left to",
                  "the outside and the inside and the window the range had.", ""]
        rows = []
        for item in budgets[mode]:
            for limit in ("max", "min"):
                if limit not in item:
                    continue
                value, outside_margin, inside_margin, window = item[limit]
                if window is None:
                    rows.append([f"``{range_name(item)}``", item["direction"], limit, str(value), "no path", "no path", ""])
                    continue
                rows.append([f"``{range_name(item)}``", item["direction"], limit, str(value),
                             f"{outside_margin:.1f}", f"{inside_margin:.1f}", f"{window:.1f}"])
        lines += table(["ports", "side", "limit", "budget", "outside margin", "inside margin", "window"], rows,
                       [26, 8, 6, 8, 10, 10, 8])
    return "\n".join(lines)


# CHECK
def check(budgets, run, data):
    failures = []
    for mode in MODES:
        expected = fragment_text(budgets[mode], mode, run)
        path = PROJECT / FRAGMENT.format(mode=mode)
        if not path.exists() or path.read_text() != expected:
            failures.append(f"{path.relative_to(PROJECT)} differs from the derived budgets")
        block = sdc_lines(budgets[mode])
        for name in SDC_FILES[mode]:
            lines = (PROJECT / name).read_text().split("\n")
            if BLOCK_HEAD not in lines:
                failures.append(f"{name}: no '{BLOCK_HEAD}' section")
                continue
            start = lines.index(BLOCK_HEAD)
            end = start
            while end < len(lines) and lines[end].strip():
                end += 1
            # A later port delay on a bus pin would override the budgets.
            for line in lines[:start] + lines[end:]:
                if re.match(r"\s*set_(input|output)_delay\b", line) and re.search(r"\b(dsp|fti|ret|fto)_", line):
                    failures.append(f"{name}: bus port delay outside the budget section: {line.strip()[:80]}")
            found = [line for line in lines[start:end] if not line.startswith("#")]
            if found != block:
                missing = [line for line in block if line not in found]
                extra = [line for line in found if line not in block]
                failures.append(f"{name}: {len(missing)} derived lines missing, {len(extra)} other lines"
                                + (f", first other: {extra[0][:100]}" if extra else ""))
    head, tail = replace_toml((PROJECT / TOML).read_text())
    expected = "\n".join(head + toml_block(budgets["func"]) + tail)
    if (PROJECT / TOML).read_text() != expected:
        failures.append(f"{TOML}: port entries differ from the derived budgets")
    if data is not None:
        text = figures(data, budgets, run)
        if (PROJECT / FIGURES).read_text() != text + "\n":
            failures.append(f"{FIGURES} differs from the derived figures")
    return failures


# Budgets as the committed fragments hold them, with the run named in their head
def read_fragments():
    budgets = {}
    run = None
    line_form = re.compile(r"^set_(input|output)_delay \{\*\}\$core -(max|min) (-?\d+) \[get_ports \{(.*)\}\]$")
    for mode in MODES:
        path = PROJECT / FRAGMENT.format(mode=mode)
        if not path.exists():
            raise SystemExit(f"FAIL: {path.relative_to(PROJECT)} is missing")
        items = {}
        for line in path.read_text().split("\n"):
            found = re.search(r"routed layouts at (.*?)\. The same", line)
            if found:
                run = found.group(1)
            if not line or line.startswith("#"):
                continue
            parsed = line_form.match(line)
            if not parsed:
                raise SystemExit(f"FAIL: {path.relative_to(PROJECT)}: unparsed line: {line[:80]}")
            direction, limit, value, ports = parsed.groups()
            names = ports.split()
            bits = [port_key(name) for name in names]
            base = bits[0][0]
            low = None if bits[0][1] is None else bits[0][1]
            high = None if bits[-1][1] is None else bits[-1][1]
            item = items.setdefault((base, low), {"base": base, "direction": direction, "low": low, "high": high})
            item[limit] = (int(value), None, None, None)
        budgets[mode] = list(items.values())
    if run is None:
        raise SystemExit("FAIL: the fragments name no run")
    return budgets, run


def main():
    parser = argparse.ArgumentParser(description="Bus plan figures and partition port budgets")
    parser.add_argument("--data", type=Path, help="folder of the flat timing and geometry tables")
    parser.add_argument("--run", help="the run the tables come from, named by its commit")
    parser.add_argument("--check", action="store_true",
                        help="fail when the committed constraints differ from the budgets, derived again "
                             "from --data where it is given, or else as the committed fragments hold them")
    arguments = parser.parse_args()

    if arguments.check:
        if arguments.data is not None:
            if not arguments.run:
                parser.error("--data needs --run")
            budgets = {mode: derive(arguments.data, mode) for mode in MODES}
            run = arguments.run
        else:
            budgets, run = read_fragments()
        failures = check(budgets, run, arguments.data)
        for failure in failures:
            print(f"FAIL: {failure}")
        if failures:
            sys.exit(1)
        count = sum(len(items) for items in budgets.values())
        print(f"PASS: the partition's constraints hold the bus port budgets of {run} ({count} ranges)")
        return

    if arguments.data is None or not arguments.run:
        parser.error("writing needs --data and --run")
    budgets = {mode: derive(arguments.data, mode) for mode in MODES}
    for mode in MODES:
        (PROJECT / FRAGMENT.format(mode=mode)).write_text(fragment_text(budgets[mode], mode, arguments.run))
        block = sdc_block(budgets[mode], arguments.run)
        for name in SDC_FILES[mode]:
            path = PROJECT / name
            path.write_text(replace_block(path.read_text(), block, name))
    head, tail = replace_toml((PROJECT / TOML).read_text())
    (PROJECT / TOML).write_text("\n".join(head + toml_block(budgets["func"]) + tail))
    (PROJECT / FIGURES).write_text(figures(arguments.data, budgets, arguments.run) + "\n")
    for mode in MODES:
        print(f"{mode}: {len(budgets[mode])} budget ranges")


if __name__ == "__main__":
    main()
