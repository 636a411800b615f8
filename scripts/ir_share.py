#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path


# Worst static drop of each rail and the level's own limit, both in percent of the supply.
def rail_drops(report_path):
    path = Path(report_path)
    if not path.is_file():
        return None, f"{path} does not exist"
    report = json.loads(path.read_text())
    ir = report.get("checks", {}).get("ir")
    if not ir:
        return None, f"{path} holds no ir check (verdict {report.get('verdict')}, early {report.get('early')})"
    drops = {}
    for item in ir.get("items", []):
        found = re.match(r"drop/(\S+)$", item.get("name", ""))
        value = re.match(r"\s*([-+\d.eE]+) % \(at most ([\d.eE+-]+)\)", item.get("text", ""))
        if found and value and item.get("status") in ("pass", "fail"):
            drops[found.group(1)] = (float(value.group(1)), float(value.group(2)))
    if not drops:
        return None, f"{path}: the ir check gave no drop ({ir.get('status')}: " \
                     f"{'; '.join(item.get('text', '') for item in ir.get('items', []))[:200]})"
    return drops, ""


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the partition and the top added per rail.")
    parser.add_argument("--part", required=True, help="the partition's sign-off report.json")
    parser.add_argument("--top", required=True, help="the top's sign-off report.json")
    parser.add_argument("--limit", type=float, default=3.0, help="total drop per rail, in percent")
    args = parser.parse_args()

    part, part_problem = rail_drops(args.part)
    top, top_problem = rail_drops(args.top)
    if part is None or top is None:
        for problem in (part_problem, top_problem):
            if problem:
                print(f"  {problem}")
        print("FAIL: no IR result")
        return 2

    faults = []
    print(f"{'rail':<8} {'partition':>10} {'limit':>7} {'top':>8} {'limit':>7} {'sum':>8} {'limit':>7}")
    for rail in sorted(part.keys() | top.keys()):
        if rail not in part or rail not in top:
            faults.append(f"{rail} has a drop at one level only")
            continue
        (part_drop, part_limit), (top_drop, top_limit) = part[rail], top[rail]
        total = part_drop + top_drop
        print(f"{rail:<8} {part_drop:>9.3f}% {part_limit:>6.2f}% {top_drop:>7.3f}% {top_limit:>6.2f}% "
              f"{total:>7.3f}% {args.limit:>6.2f}%")
        if total > args.limit:
            faults.append(f"{rail} drops {total:.3f}%, over {args.limit:g}%")
    for fault in faults:
        print(f"  {fault}")
    if faults:
        print("FAIL: the levels' drops add up to more than the limit")
        return 1
    print(f"PASS: every rail's drop over both levels is within {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
