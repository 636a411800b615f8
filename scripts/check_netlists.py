#!/usr/bin/env python3
import argparse
import re
import sys

# The netlist with supplies against the logical netlist and the LEF: its ports
# are the LEF's pins with the supplies, it holds every cell of the logical
# netlist under the same master, and every cell has both supply pins tied.
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);", re.M | re.S)


def read(path, module):
    text = open(path).read()
    body = re.search(rf"^\s*module\s+{re.escape(module)}\s*\((.*?)^\s*endmodule", text, re.M | re.S)
    if not body:
        sys.exit(f"FAIL: no module {module} in {path}")
    body = body.group(1)
    ports = set()
    for msb, lsb, names in re.findall(r"^\s*(?:input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        for name in names.replace(",", " ").split():
            if msb:
                ports |= {f"{name}[{bit}]" for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1)}
            else:
                ports.add(name)
    cells = {}
    for master, name, connections in INSTANCE.findall(body):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        cells[name.strip()] = (master, connections)
    return ports, cells


def lef_pins(path, macro):
    text = re.sub(r"#.*", "", open(path).read())
    body = re.search(rf"^\s*MACRO\s+{re.escape(macro)}\s*$(.*?)^\s*END\s+{re.escape(macro)}\s*$", text, re.M | re.S)
    if not body:
        sys.exit(f"FAIL: no MACRO {macro} in {path}")
    return set(re.findall(r"^\s*PIN\s+(\S+)\s*$", body.group(1), re.M))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--pg-netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--supplies", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    ports, cells = read(args.netlist, args.module)
    pg_ports, pg_cells = read(args.pg_netlist, args.module)
    pins = lef_pins(args.lef, args.module)
    faults = []
    if pg_ports != pins:
        faults.append(f"ports with supplies and LEF pins differ on {sorted(pg_ports ^ pins)[:4]}")
    if pg_ports != ports | set(args.supplies):
        faults.append(f"the two netlists' ports differ on {sorted(pg_ports ^ (ports | set(args.supplies)))[:4]}")
    missing = sorted(name for name in cells if name not in pg_cells)
    if missing:
        faults.append(f"{len(missing)} cells missing with supplies, such as {missing[:3]}")
    changed = sorted(name for name, (master, _) in cells.items() if name in pg_cells and pg_cells[name][0] != master)
    if changed:
        faults.append(f"{len(changed)} cells under another master, such as {changed[:3]}")
    unpowered = sorted(name for name, (_, connections) in pg_cells.items()
                       if not all(re.search(rf"\.{supply}\(\s*{supply}\s*\)", connections) for supply in args.supplies))
    if unpowered:
        faults.append(f"{len(unpowered)} cells without both supplies tied, such as {unpowered[:3]}")

    for fault in faults:
        print(fault)
    print(f"{args.module}: {len(pg_cells)} cells with supplies ({len(pg_cells) - len(cells)} physical only), "
          f"{len(pg_ports)} ports: {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
