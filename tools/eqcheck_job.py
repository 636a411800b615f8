#!/usr/bin/env python3
import argparse

parser = argparse.ArgumentParser(description="Writes an eqcheck job for a netlist against its gatesyn reference.")
parser.add_argument("--out", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--libs", required=True)
parser.add_argument("--clocks", required=True)
parser.add_argument("--constants", default="")
parser.add_argument("--budget", default="3600")
parser.add_argument("--dont-care", action="store_true")
parser.add_argument("--hints", default="in/hints")
parser.add_argument("--reset", default="")
parser.add_argument("--reset-cycles", default="6")
args = parser.parse_args()


def quoted(items):
    return "[" + ", ".join("'%s'" % item for item in items) + "]"


clocks = args.clocks.split()
lines = [
    "input_paths:",
    "  - ['in/ref.v', 'in/ref.v.boxes']",
    "  - ['in/net.v', 'in/ref.v.boxes']",
    "verilog_design1_top: '%s'" % args.top,
    "verilog_design2_top: '%s'" % args.top,
    "liberty_files: %s" % quoted(args.libs.split()),
    "mode: replace",
    "golden_x: %s" % ("dont_care" if args.dont_care else "free"),
    "coarse_cells: true",
    "clock: %s" % quoted(clocks),
    "hints: ['%s']" % args.hints,
    "budget_wall_s: %s" % args.budget,
]
if len(clocks) > 1:
    lines.append("control_rule: off")
if args.reset:
    name, value = args.reset.split("=")
    lines.append("reset: {%s: %s}" % (name, value))
    lines.append("reset_cycles: %s" % args.reset_cycles)

# Synthesis names in its hints the keys that its netlist needs.
for line in open("%s/hints.lec" % args.hints.replace("in/", args.out.rsplit("/", 1)[0] + "/in/", 1)):
    if line.startswith("# the job needs "):
        lines.append(line[len("# the job needs "):].strip())
if args.constants:
    pairs = [pair.split("=") for pair in args.constants.split()]
    lines.append("constants: {%s}" % ", ".join("%s: %s" % (name, value) for name, value in pairs))
with open(args.out, "w") as job:
    job.write("\n".join(lines) + "\n")
