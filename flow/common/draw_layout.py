#!/usr/bin/env python3
import argparse
import re
import struct
import zlib

parser = argparse.ArgumentParser(description="Draws a placed DEF, and optionally the router's congestion, as a PNG.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--congestion")
parser.add_argument("--out", required=True)
parser.add_argument("--size", type=int, default=1000)
args = parser.parse_args()

sizes = {}
for path in args.lef:
    macro = None
    for line in open(path, errors="replace"):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))

text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / units for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)

scale = args.size / max(die[2] - die[0], die[3] - die[1])
width = max(1, round((die[2] - die[0]) * scale))
height = max(1, round((die[3] - die[1]) * scale))
cell_area = [0.0] * (width * height)
macro_pixels = set()
regions = []

# CELLS AND MACROS
# Standard cells are summed into a density per pixel, macros filled flat.
for entry in components.split(";"):
    match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry, re.S)
    if not match:
        continue
    name, master, x, y, orient = match.groups()
    if master not in sizes or master.startswith(("FILLER", "DECAP")):
        continue
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    x0 = (int(x) / units - die[0]) * scale
    y0 = (int(y) / units - die[1]) * scale
    x1, y1 = x0 + w * scale, y0 + h * scale
    # Anything taller than a few rows is a macro or a hardened block.
    if h > 2.0:
        for py in range(int(y0), min(int(y1) + 1, height)):
            for px in range(int(x0), min(int(x1) + 1, width)):
                macro_pixels.add((px, py))
    else:
        px, py = min(int((x0 + x1) / 2), width - 1), min(int((y0 + y1) / 2), height - 1)
        cell_area[py * width + px] += w * h

overflow = {}
if args.congestion:
    level = None
    for line in open(args.congestion):
        match = re.search(r"congestion:(\d+)", line)
        if match:
            level = int(match.group(1))
            continue
        match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if match and level:
            x0, y0, x1, y1 = [float(v) for v in match.groups()]
            for py in range(int((y0 - die[1]) * scale), int((y1 - die[1]) * scale) + 1):
                for px in range(int((x0 - die[0]) * scale), int((x1 - die[0]) * scale) + 1):
                    overflow[(px, py)] = max(overflow.get((px, py), 0), level)
            level = None

# COLOURS
# Cell density runs from white to blue (full rows at one pixel square), and
# overflow from yellow (one track short) to dark red (ten or more).
pixel_area = (1.0 / scale) ** 2
rows = []
for py in range(height - 1, -1, -1):
    row = bytearray([0])
    for px in range(width):
        if (px, py) in overflow:
            level = min(overflow[(px, py)], 10)
            red, green, blue = 240 - 6 * level, max(200 - 20 * level, 0), 0
        elif (px, py) in macro_pixels:
            red, green, blue = 170, 170, 170
        else:
            density = min(cell_area[py * width + px] / pixel_area, 1.0)
            if args.congestion:
                density *= 0.3
            red, green, blue = int(255 - 200 * density), int(255 - 160 * density), 255
        row += bytes([red, green, blue])
    rows.append(bytes(row))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


with open(args.out, "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(b"".join(rows), 6)))
    image.write(chunk(b"IEND", b""))
print("wrote %s" % args.out)
