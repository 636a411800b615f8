#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser(description="Writes the sign-off feed points of a die's bumps, from the top straps in its DEF.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--layer", default="M9")
parser.add_argument("--pitch", type=float, required=True, help="bump pitch of each rail in um")
parser.add_argument("--pad", type=float, required=True, help="bump pad width in um")
parser.add_argument("--points", type=int, default=3, help="feed points along the strap under each pad")
parser.add_argument("--edge-inset", type=float, default=None,
                    help="add a row of a rail's bumps this far inside the mesh's north or south edge "
                         "wherever its last row stands more than three quarters of a pitch from that edge")
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / units for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M).group(0)

# STRAPS
straps = {"VDD": [], "VSS": []}
net = None
shape = re.compile(r"\b" + args.layer + r"\s+\d+\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")
for line in special.splitlines():
    header = re.match(r"\s*-\s+(\S+)", line)
    if header:
        net = header.group(1)
        continue
    found = shape.search(line)
    if found and net in straps:
        x0, y0 = int(found.group(1)) / units, int(found.group(2)) / units
        x1 = x0 if found.group(3) == "*" else int(found.group(3)) / units
        y1 = y0 if found.group(4) == "*" else int(found.group(4)) / units
        straps[net].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
for name, found in straps.items():
    if not found:
        raise SystemExit(f"no {args.layer} strap of {name} in {args.def_file}")

# BUMPS
# The two rails' bumps form a checkerboard, each rail at the given pitch. Each
# pad feeds every strap of its net that it covers, or else the nearest one, at
# points spread over the pad.
half = args.pitch / 2
every = straps["VDD"] + straps["VSS"]
mesh = (min(b[0] for b in every), min(b[1] for b in every), max(b[2] for b in every), max(b[3] for b in every))
sites = {"VDD": [], "VSS": []}
y = half
row = 0
while y <= mesh[3]:
    x = half if row % 2 == 0 else args.pitch
    while x <= mesh[2] and y >= mesh[1]:
        sites["VDD" if row % 2 == 0 else "VSS"].append((x, y))
        x += args.pitch
    y += half
    row += 1

# EDGE ROWS
# The checkerboard leaves one rail's last row up to a pitch from the north or
# south edge of the mesh. There a row of that rail is added, a copy of its
# nearest row moved to the given inset, so that no strip of the die is farther
# than three quarters of a pitch from both rails' bumps.
edges = {"VDD": [], "VSS": []}
if args.edge_inset is not None:
    if not 0 < args.edge_inset < half:
        raise SystemExit(f"--edge-inset {args.edge_inset} is not between 0 and half the pitch")
    for name in sites:
        rows = sorted({y for _, y in sites[name]})
        if not rows:
            raise SystemExit(f"no {name} bump row inside the mesh")
        for nearest, edge, y in ((rows[0], mesh[1], mesh[1] + args.edge_inset),
                                 (rows[-1], mesh[3], mesh[3] - args.edge_inset)):
            if abs(nearest - edge) > 0.75 * args.pitch:
                row = [(x, y) for x, yy in sites[name] if yy == nearest]
                edges[name].append(y)
                sites[name].extend(row)

points = {"VDD": [], "VSS": []}
for name in sites:
    for bx, by in sites[name]:
        under = []
        for x0, y0, x1, y1 in straps[name]:
            vertical = (y1 - y0) > (x1 - x0)
            centre = (x0 + x1) / 2 if vertical else (y0 + y1) / 2
            across = bx if vertical else by
            along = by if vertical else bx
            low, high = (y0, y1) if vertical else (x0, x1)
            if low <= along <= high:
                under.append((abs(centre - across), centre, vertical, low, high))
        if not under:
            raise SystemExit(f"no {name} strap reaches the bump at ({bx:.1f}, {by:.1f}) um")
        covered = [strap for strap in under if strap[0] <= args.pad / 2]
        for _, centre, vertical, low, high in covered or [min(under)]:
            for k in range(args.points):
                offset = (k - (args.points - 1) / 2) * args.pad / max(args.points, 1)
                along = min(max((by if vertical else bx) + offset, low), high)
                point = (centre, along) if vertical else (along, centre)
                points[name].append(point)

with open(args.out, "w") as out:
    out.write(f"# Written by scripts/bump_sources.py from {args.def_file.split('/')[-1]}: bumps every {args.pitch:g} um\n")
    out.write(f"# for each rail, {args.pad:g} um pads, {args.points} feed points on each {args.layer} strap under a pad.\n")
    for name in ("VDD", "VSS"):
        for y in edges[name]:
            out.write(f"# An edge row of {name} bumps at y = {y:.3f} um, {args.edge_inset:g} um inside the mesh.\n")
    out.write("[power]\n")
    for name in ("VDD", "VSS"):
        listed = ", ".join(f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in points[name])
        out.write(f"sources.{name} = [{listed}]\n")
for name in ("VDD", "VSS"):
    print(f"{name}: {len(sites[name])} bumps, {len(points[name])} feed points")
