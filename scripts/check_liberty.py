#!/usr/bin/env python3
"""Hold a block's timing models to its LEF and netlist, and the corners to each other."""

import argparse
import re
import sys


# Liberty groups as (kind, name, attributes, children), from a brace-balanced walk
def parse_groups(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;]*);|[^;{}]*;)', re.S)
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    while position < len(text):
        match = token.match(text, position)
        if not match or match.end() == position:
            position += 1
            continue
        position = match.end()
        if match.group(1):
            group = (match.group(1), match.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group(3):
            if len(stack) == 1:
                raise ValueError("unbalanced braces")
            stack.pop()
        elif match.group(4):
            stack[-1][2].setdefault(match.group(4), match.group(5).strip().strip('"'))
    if len(stack) != 1:
        raise ValueError("unbalanced braces")
    return root


def model_pins(path, cell_name):
    root = parse_groups(open(path).read())
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        sys.exit(f"FAIL: {path} holds {len(libraries)} libraries")
    cells = [group for group in libraries[0][3] if group[0] == "cell" and group[1] == cell_name]
    if len(cells) != 1:
        sys.exit(f"FAIL: {path} has no cell {cell_name}")
    pins = {}
    arcs = set()

    def visit(group, direction):
        kind, name, attributes, children = group
        direction = attributes.get("direction", direction)
        if kind == "pin":
            pins[name] = (direction, attributes.get("clock", "false") == "true")
            for timing in (child for child in children if child[0] == "timing"):
                arcs.add((name, timing[2].get("related_pin", ""), timing[2].get("timing_type", "combinational")))
        for child in children:
            if child[0] in ("bus", "pin"):
                visit(child, direction)

    for child in cells[0][3]:
        if child[0] in ("bus", "pin"):
            visit(child, None)
    return pins, arcs


def lef_pins(path, macro):
    text = re.sub(r"#.*", "", open(path).read())
    body = re.search(rf"^\s*MACRO\s+{re.escape(macro)}\s*$(.*?)^\s*END\s+{re.escape(macro)}\s*$", text, re.M | re.S)
    if not body:
        sys.exit(f"FAIL: no MACRO {macro} in {path}")
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body.group(1), re.M | re.S):
        use = re.search(r"^\s*USE\s+(\w+)", pin, re.M)
        if use and use[1] in ("POWER", "GROUND"):
            continue
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin, re.M)
        pins[name] = direction[1].lower() if direction else ""
    return pins


def netlist_ports(path, module):
    text = open(path).read()
    body = re.search(rf"^\s*module\s+{re.escape(module)}\s*\((.*?)^\s*endmodule", text, re.M | re.S)
    if not body:
        sys.exit(f"FAIL: no module {module} in {path}")
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                                 body.group(1), re.M):
        for name in names.replace(",", " ").split():
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", required=True, help="one model per corner, of one mode")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--held", nargs="*", default=[], help="inputs that the mode holds constant")
    args = parser.parse_args()

    lef = lef_pins(args.lef, args.cell)
    netlist = netlist_ports(args.netlist, args.cell)
    faults = []
    if lef != netlist:
        faults.append(f"LEF and netlist differ on {sorted(set(lef.items()) ^ set(netlist.items()))[:4]}")

    corners = {}
    for path in args.liberty:
        pins, arcs = model_pins(path, args.cell)
        corners[path] = arcs
        directions = {name: direction for name, (direction, _) in pins.items()}
        missing = sorted(set(lef) - set(directions))
        extra = sorted(set(directions) - set(lef))
        turned = sorted(name for name in set(lef) & set(directions) if lef[name] != directions[name])
        if missing or extra or turned:
            faults.append(f"{path}: pins missing {missing[:4]}, extra {extra[:4]}, other direction {turned[:4]}")
        if not any(clock for _, clock in pins.values()):
            faults.append(f"{path}: no clock pin")
        timed_outputs = {pin for pin, _, _ in arcs if directions.get(pin) == "output"}
        untimed = sorted(name for name, direction in directions.items() if direction == "output" and name not in timed_outputs)
        if untimed:
            faults.append(f"{path}: outputs without an arc {untimed[:4]}")
        switched = sorted({pin for pin, related, _ in arcs if pin in args.held or related in args.held})
        if switched:
            faults.append(f"{path}: the mode's constant inputs have arcs {switched[:4]}")
        print(f"{path}: {len(pins)} pins, {len(arcs)} arcs")

    # Arc sets of the corners must agree.
    reference, *others = list(corners.items())
    for path, arcs in others:
        if arcs != reference[1]:
            differ = sorted(arcs ^ reference[1])
            faults.append(f"{path} and {reference[0]} differ in {len(differ)} arcs, such as {differ[:2]}")

    for fault in faults:
        print(fault)
    verdict = "FAIL" if faults else "PASS"
    print(f"{verdict} {args.cell}: {len(args.liberty)} models against {len(lef)} LEF pins: {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
