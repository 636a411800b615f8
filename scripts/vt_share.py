#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

from netlist import read_netlists, top_modules

THRESHOLD = re.compile(r"_ASAP7_75t_(SL|L|R)$")
NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count_cells(modules, name, counts, deep=True):
    for cell, _, _ in modules[name].instances:
        if cell in modules:
            if deep:
                count_cells(modules, cell, counts)
        else:
            counts[cell] += 1
    return counts


def shares_of(counts):
    shares = Counter()
    others = Counter()
    physical = 0
    for cell, number in counts.items():
        found = THRESHOLD.search(cell)
        if PHYSICAL.match(cell):
            physical += number
        elif found:
            shares[NAMES[found.group(1)]] += number
        else:
            others[cell] += number
    return shares, others, physical


def share_line(shares):
    total = sum(shares.values()) or 1
    return ", ".join(f"{name} {100 * shares[name] / total:.2f}%" for name in ("LVT", "RVT", "SLVT"))


def main():
    parser = argparse.ArgumentParser(description="Threshold-voltage shares of the cells of a netlist, "
                                     "with hardened blocks counted once for each copy.")
    parser.add_argument("--netlist", nargs="+", required=True, help="the top's netlist and those of its blocks")
    parser.add_argument("--top", help="default: the module that no other instantiates")
    parser.add_argument("--max-slvt", type=float, default=25.0, help="largest SLVT share, in percent")
    args = parser.parse_args()

    modules = read_netlists(args.netlist)
    tops = [args.top] if args.top else top_modules(modules)
    if len(tops) != 1 or tops[0] not in modules:
        print(f"FAIL: cannot tell the top among {tops}")
        return 2
    shares, others, physical = shares_of(count_cells(modules, tops[0], Counter()))
    total = sum(shares.values())
    if not total:
        print(f"FAIL: no standard cells found under {tops[0]}")
        return 2

    print(f"{tops[0]}: {total} cells")
    for name in ("LVT", "RVT", "SLVT"):
        print(f"  {name:<5} {shares[name]:>8}  {100 * shares[name] / total:6.2f}%")
    for name in sorted(modules):
        own, _, _ = shares_of(count_cells(modules, name, Counter(), deep=False))
        print(f"  {name} alone: {sum(own.values())} cells, {share_line(own)}")
    if physical:
        print(f"  not counted: {physical} tap, fill and decap cells")
    if others:
        print(f"  not counted: {', '.join(f'{number} {cell}' for cell, number in sorted(others.items()))}")
    slvt = 100 * shares["SLVT"] / total
    if slvt > args.max_slvt:
        print(f"FAIL: SLVT share {slvt:.2f}% is over {args.max_slvt:g}%")
        return 1
    print(f"PASS: SLVT share {slvt:.2f}% is within {args.max_slvt:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
