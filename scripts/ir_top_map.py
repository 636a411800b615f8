#!/usr/bin/env python3
import argparse
import glob
import math
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Writes a partition's power map: the share of its power in each bin of its "
                                             "outline, from its placed DEF and the per-instance power of its sign-off run.")
parser.add_argument("--def", dest="def_file", required=True, help="the partition's DEF")
parser.add_argument("--power", help="power/instances.tsv of the partition's sign-off run; without it the spread is uniform")
parser.add_argument("--lef", nargs="+", default=[], help="LEF files or patterns giving every placed master's size")
parser.add_argument("--bin", type=float, default=5.4, help="bin size in um")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    print(f"ir_top_map: {message}", file=sys.stderr)
    sys.exit(1)


def_path = Path(args.def_file)
if not def_path.is_file():
    fail(f"{def_path} does not exist")

# OUTLINE AND COMPONENTS
units = None
die = None
components = []
placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;")
unplaced = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s*(\+\s*(SOURCE\s+\S+|UNPLACED)\s*)*;\s*$")
with def_path.open() as text:
    section = None
    for number, line in enumerate(text, 1):
        if section is None:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(v) for v in re.findall(r"-?\d+", line)]
                if len(values) != 4:
                    fail(f"{def_path}:{number}: DIEAREA is not a rectangle")
                die = values
            elif line.startswith("COMPONENTS"):
                section = "components"
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not line.strip():
            continue
        found = placed.match(line)
        if found:
            name, master, x, y, orient = found.groups()
            components.append((name.replace("\\", ""), master, int(x), int(y), orient))
        elif unplaced.match(line):
            fail(f"{def_path}:{number}: {line.split()[1]} is not placed")
        else:
            fail(f"{def_path}:{number}: cannot parse '{line.strip()[:80]}'")
if units is None or die is None or not components:
    fail(f"{def_path} has no units, outline or components")

# MASTER SIZES
sizes = {}
lef_files = sorted({name for pattern in args.lef for name in glob.glob(pattern)})
if args.lef and not lef_files:
    fail(f"no LEF file matches {' '.join(args.lef)}")
for lef in lef_files:
    macro = None
    for line in Path(lef).read_text(errors="replace").splitlines():
        words = line.split()
        if words[:1] == ["MACRO"] and len(words) > 1:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro and len(words) >= 4:
            sizes[macro] = (float(words[1]), float(words[3]))

# POWER
watts = {}
if args.power:
    power_path = Path(args.power)
    if not power_path.is_file():
        fail(f"{power_path} does not exist")
    with power_path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if "instance" not in header or "total_w" not in header:
            fail(f"{power_path}: no instance and total_w columns in '{' '.join(header)}'")
        name_column, total_column = header.index("instance"), header.index("total_w")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                watts[fields[name_column]] = float(fields[total_column])
            except (IndexError, ValueError):
                fail(f"{power_path}:{number}: cannot parse '{line.strip()[:80]}'")
    if sum(watts.values()) <= 0:
        fail(f"{power_path} gives no power")

# BINS
# Each instance's power is spread over its footprint, which matters for the
# SRAMs, and the share of each bin is written.
x_low, y_low, x_high, y_high = (value / units for value in die)
columns = math.ceil((x_high - x_low) / args.bin)
rows = math.ceil((y_high - y_low) / args.bin)
bins = [[0.0] * columns for _ in range(rows)]


def spread(x0, y0, x1, y1, power):
    first_column = max(0, int((x0 - x_low) // args.bin))
    last_column = min(columns - 1, int((x1 - x_low) // args.bin))
    first_row = max(0, int((y0 - y_low) // args.bin))
    last_row = min(rows - 1, int((y1 - y_low) // args.bin))
    area = max((x1 - x0) * (y1 - y0), 1e-12)
    for row in range(first_row, last_row + 1):
        for column in range(first_column, last_column + 1):
            bx0 = x_low + column * args.bin
            by0 = y_low + row * args.bin
            overlap_x = min(x1, bx0 + args.bin) - max(x0, bx0)
            overlap_y = min(y1, by0 + args.bin) - max(y0, by0)
            if overlap_x > 0 and overlap_y > 0:
                bins[row][column] += power * overlap_x * overlap_y / area


matched = 0.0
if args.power:
    missing = set()
    for name, master, x, y, orient in components:
        power = watts.get(name, 0.0)
        if power == 0.0:
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        spread(x / units, y / units, x / units + width, y / units + height, power)
        matched += power
    if missing:
        fail(f"no LEF size for {', '.join(sorted(missing)[:5])}")
    total = sum(watts.values())
    if matched < 0.99 * total:
        fail(f"only {matched / total:.1%} of the power in {args.power} matches a placed instance of {def_path}")
else:
    spread(x_low, y_low, x_high, y_high, 1.0)
    matched = 1.0

with open(args.out, "w") as out:
    source = f"{Path(args.power).name} of the partition's sign-off run" if args.power else "a uniform spread"
    out.write(f"# Written by scripts/ir_top_map.py from {def_path.name} and {source}.\n")
    out.write(f"# Share of the partition's power in each {args.bin:g} um bin, in the partition's own coordinates (um).\n")
    out.write("x0\ty0\tx1\ty1\tshare\n")
    for row in range(rows):
        for column in range(columns):
            if bins[row][column] > 0:
                bx0 = x_low + column * args.bin
                by0 = y_low + row * args.bin
                out.write(f"{bx0:.3f}\t{by0:.3f}\t{min(bx0 + args.bin, x_high):.3f}\t{min(by0 + args.bin, y_high):.3f}\t"
                          f"{bins[row][column] / matched:.6e}\n")
print(f"ir_top_map: {len(components)} instances, {matched:.6g} W matched, {rows} x {columns} bins, written to {args.out}")
