#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Fails when a Verilog netlist gives a cell the name of a wire.")
parser.add_argument("netlist", nargs="+")
args = parser.parse_args()

status = 0
for path in args.netlist:
    wires = set()
    cells = set()
    for line in open(path):
        wire = re.match(r"\s*wire\s+(?:\[[^\]]*\]\s*)?(\S+?)\s*;", line)
        if wire:
            wires.add(wire.group(1))
            continue
        cell = re.match(r"\s*[A-Za-z_][\w$]*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
        if cell:
            cells.add(cell.group(1))
    clashes = sorted(wires & cells)
    print(f"{path}: {len(cells)} cells, {len(wires)} wires, {len(clashes)} names used for both")
    if len(cells) < 2 or not wires:
        print("  no cells or wires read")
        status = 1
    for name in clashes[:20]:
        print(f"  {name}")
    if clashes:
        status = 1
sys.exit(status)
