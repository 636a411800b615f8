#!/usr/bin/env python3
import argparse
import csv
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

HERE = Path(__file__).resolve().parent

parser = argparse.ArgumentParser(description="Static IR drop of the cluster's top grid, with each partition's power "
                                             "drawn through taps along its own M5 supply straps.")
parser.add_argument("--def", dest="def_file", required=True, help="the cluster's routed DEF")
parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and partition LEF files, technology first")
parser.add_argument("--rc", required=True, help="the platform's setRC.tcl")
parser.add_argument("--bumps", required=True, help="TOML with [power] sources.NET = [[layer, x, y], ...]")
parser.add_argument("--top-power", required=True, help="power/instances.tsv of the cluster's sign-off run")
parser.add_argument("--part-map", required=True, help="the partition's power map from scripts/ir_top_map.py")
parser.add_argument("--part-mw", required=True, help="one partition's power in mW")
parser.add_argument("--part-master", default="balsam_part")
parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
parser.add_argument("--volts", type=float, default=0.7)
parser.add_argument("--limit", type=float, required=True, help="worst drop allowed on each rail, in percent of the supply")
parser.add_argument("--load", choices=["spread", "centre"], default="spread")
parser.add_argument("--tap-pitch", type=float, default=5.4, help="tap spacing along each partition strap, in um")
parser.add_argument("--bump-size", type=float, default=1.6, help="side of the square drawn at each feed point, in um")
parser.add_argument("--probe-layers", default="M6 M7 M8 M9", help="layers whose straps get probes")
parser.add_argument("--probe-pitch", type=float, default=5.4, help="probe spacing along each strap, in um")
parser.add_argument("--grid-edit", default="", help="a Tcl script that changes the net's wires before the solve")
parser.add_argument("--openroad", default="openroad")
parser.add_argument("--script", default=str(HERE / "ir_top.tcl"), help="the session's Tcl script")
parser.add_argument("--threads", type=int, default=2, help="threads of each rail's session")
parser.add_argument("--work", required=True)
args = parser.parse_args()
for name in ("def_file", "rc", "bumps", "top_power", "part_map", "work"):
    setattr(args, name, os.path.abspath(getattr(args, name)))
args.lef = [os.path.abspath(path) for path in args.lef]


def fail(message):
    print(f"ir_top: {message}", file=sys.stderr)
    print("FAIL: no IR result")
    sys.exit(2)


# INPUTS
for path in [args.def_file, args.rc] + ([args.grid_edit] if args.grid_edit else []) + [args.bumps, args.top_power, args.part_map] + args.lef:
    if not Path(path).is_file():
        fail(f"{path} does not exist")
try:
    part_w = float(args.part_mw) / 1000.0
except ValueError:
    fail(f"partition power '{args.part_mw}' is not a number of mW")
if part_w <= 0:
    fail(f"partition power {args.part_mw} mW is not positive")

work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)

try:
    bumps = tomllib.loads(Path(args.bumps).read_text())
except tomllib.TOMLDecodeError as error:
    fail(f"{args.bumps}: {error}")
sources = bumps.get("power", {}).get("sources", {})
for net in args.nets:
    points = sources.get(net)
    if not points:
        fail(f"{args.bumps} has no [power] sources.{net}")
    with open(work / f"{net}.sources", "w") as out:
        for point in points:
            if len(point) != 3 or not isinstance(point[0], str) or not all(isinstance(v, (int, float)) for v in point[1:]):
                fail(f"{args.bumps}: cannot parse the source {point} of {net}")
            out.write(f"{point[0]} {point[1]} {point[2]}\n")

top_total = 0.0
with open(args.top_power) as table, open(work / "top_power.tsv", "w") as out:
    header = table.readline().rstrip("\n").split("\t")
    if "instance" not in header or "total_w" not in header:
        fail(f"{args.top_power}: no instance and total_w columns")
    name_column, total_column = header.index("instance"), header.index("total_w")
    for number, line in enumerate(table, 2):
        fields = line.rstrip("\n").split("\t")
        try:
            name, watts = fields[name_column], float(fields[total_column])
        except (IndexError, ValueError):
            fail(f"{args.top_power}:{number}: cannot parse '{line.strip()[:80]}'")
        if watts > 0:
            out.write(f"{name}\t{watts!r}\n")
            top_total += watts

share_total = 0.0
with open(args.part_map) as table:
    for number, line in enumerate(table, 1):
        if line.startswith("#") or line.startswith("x0"):
            continue
        fields = line.split()
        try:
            x0, y0, x1, y1, share = (float(v) for v in fields)
        except ValueError:
            fail(f"{args.part_map}:{number}: cannot parse '{line.strip()[:80]}'")
        share_total += share
if abs(share_total - 1.0) > 1e-3:
    fail(f"{args.part_map}: the shares add up to {share_total:.4f}, not 1")

# RUNS
# One session a rail, side by side.
environment = dict(os.environ, IR_LEFS=" ".join(args.lef), IR_RC=args.rc,
                   IR_DEF=args.def_file, IR_VOLTS=str(args.volts), IR_LOAD=args.load,
                   IR_PART_MASTER=args.part_master, IR_PART_W=repr(part_w), IR_MAP=args.part_map,
                   IR_TAP_PITCH=str(args.tap_pitch), IR_TOP_POWER=str(work / "top_power.tsv"),
                   IR_BUMP_SIZE=str(args.bump_size), IR_OUT=str(work), IR_PROBE_LAYERS=args.probe_layers,
                   IR_PROBE_PITCH=str(args.probe_pitch),
                   IR_GRID_EDIT=os.path.abspath(args.grid_edit) if args.grid_edit else "")
runs = {}
for net in args.nets:
    log = open(work / f"{net}.log", "w")
    runs[net] = (subprocess.Popen([args.openroad, "-no_splash", "-no_init", "-threads", str(args.threads), "-exit",
                                   os.path.abspath(args.script)],
                                  env=dict(environment, IR_NET=net, IR_SOURCES=str(work / f"{net}.sources")),
                                  stdout=log, stderr=subprocess.STDOUT, cwd=work), log)
for net, (run, log) in runs.items():
    run.wait()
    log.close()

# RESULTS
# The worst node of each group of loads (every partition's taps, the top
# cells), and the probes' voltages per layer.
problems = []
results = {}
for net, (run, _) in runs.items():
    text = (work / f"{net}.log").read_text(errors="replace")
    drop = re.search(r"Worstcase IR drop:\s*(\S+) V", text)
    if run.returncode != 0 or "IRTOP done" not in text or not drop:
        problems.append(f"{net}: the session ended with {run.returncode} before a result, see {work / (net + '.log')}")
        continue
    partitions = set(re.findall(r"^IRTOP partition (\S+)", text, re.M))
    matched = re.search(r"^IRTOP top_power (\S+)", text, re.M)
    if not matched or float(matched.group(1)) < 0.999 * top_total:
        problems.append(f"{net}: only {matched.group(1) if matched else 'no'} W of the top's {top_total:.6g} W "
                        f"found an instance in {args.def_file}")
    taps = re.search(r"^IRTOP taps \d+ power (\S+)", text, re.M)
    if args.load == "spread" and (not taps or abs(float(taps.group(1)) - len(partitions) * part_w) > 1e-3 * part_w):
        problems.append(f"{net}: the taps carry {taps.group(1) if taps else 'no'} W, not {len(partitions)} x {part_w:.6g} W")
    groups = {}
    probes = {layer: [] for layer in args.probe_layers.split()}
    with open(work / f"{net}.voltage.csv") as table:
        for row in csv.DictReader(table):
            voltage = float(row["Voltage"])
            drop_v = args.volts - voltage if net != "VSS" else voltage
            name = row["Instance"]
            x, y = float(row["X location"]), float(row["Y location"])
            probe = re.match(r"ir_top_probe_(M\d+)_", name)
            if probe:
                probes[probe.group(1)].append((x, y, drop_v))
                continue
            tap = re.match(r"ir_top_tap_(.+)_\d+$", name)
            group = tap.group(1) if tap else name if name in partitions else "top cells"
            if group not in groups or drop_v > groups[group][0]:
                groups[group] = (drop_v, name, "M5" if tap else row["Layer"], x, y)
    results[net] = (float(drop.group(1)), groups, probes, re.findall(r"IRTOP (?:taps|sources|top_power|probes) .*", text))


def nearest(points, x, y):
    best = None
    for px, py, value in points:
        distance = abs(px - x) + abs(py - y)
        if best is None or distance < best[0]:
            best = (distance, value)
    return best


print(f"static drop of the top grid, partitions {'spread over their straps' if args.load == 'spread' else 'on their centre line'}, "
      f"{part_w * 1000:.3f} mW each, top cells {top_total * 1000:.3f} mW")
print(f"{'rail':<5} {'drop mV':>8} {'drop %':>7} {'limit %':>8}  worst node")
for net in args.nets:
    if net not in results:
        continue
    drop_v, groups, probes, notes = results[net]
    percent = 100.0 * drop_v / args.volts
    worst = max(groups.values())
    print(f"{net:<5} {drop_v * 1000:8.2f} {percent:7.2f} {args.limit:8.2f}  {worst[1]} {worst[2]} ({worst[3]:.2f}, {worst[4]:.2f})")
    for group in sorted(groups):
        value, name, layer, x, y = groups[group]
        stack = []
        for probe_layer in sorted(probes, key=lambda name: -int(name[1:])):
            found = nearest(probes[probe_layer], x, y)
            if found:
                stack.append((probe_layer, found[1], found[0]))
        split = []
        above = 0.0
        for probe_layer, probe_drop, _ in stack:
            split.append(f"{probe_layer} {(probe_drop - above) * 1000:.1f}")
            above = probe_drop
        split.append(f"{layer} {(value - above) * 1000:.1f}")
        print(f"      {group:<10} {value * 1000:7.2f} mV {100 * value / args.volts:5.2f} % at {name} ({x:.2f}, {y:.2f})"
              + (f"; mV from the bump to {', '.join(split)}" if stack else ""))
    for note in notes:
        print(f"      {note[6:]}")
    if percent > args.limit:
        problems.append(f"{net} drops {percent:.2f}% against {args.limit:g}%")

for problem in problems:
    print(f"  {problem}")
print("FAIL" if problems else "PASS")
sys.exit(1 if problems else 0)
