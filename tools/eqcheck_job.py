#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Writes the netlist copy and the eqcheck job for one proof against a gatesyn reference.")
parser.add_argument("--dir", required=True, help="working folder of the proof, with the reference in in/")
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--libs", required=True)
parser.add_argument("--clocks", required=True)
parser.add_argument("--reset", default="", help="name=level pairs, held from the first tick")
parser.add_argument("--reset-cycles", default="6")
parser.add_argument("--constants", default="", help="name=level pairs, held through the proof")
parser.add_argument("--remove-ports", default="", help="outputs taken off the netlist copy")
parser.add_argument("--golden-x", choices=("auto", "free", "dont_care"), default="auto")
parser.add_argument("--budget", default="600")
parser.add_argument("--threads", default="4")
args = parser.parse_args()

work = Path(args.dir)
inputs = work / "in"


def quoted(items):
    return "[" + ", ".join("'%s'" % item for item in items) + "]"


def level_map(pairs):
    return "{" + ", ".join("%s: %s" % tuple(pair.split("=")) for pair in pairs.split()) + "}"


# NETLIST COPY
# An output removed from the reference is turned into a wire here, so that the
# ports of both designs match and whatever drove it stays in place.
text = Path(args.netlist).read_text()
header, end, body = text.partition(");")
for port in args.remove_ports.split():
    header, found = re.subn(r",\s*\b%s\b(?=\s*(,|$))|\b%s\b\s*,\s*" % (port, port), "", header, count=1)
    body, declared = re.subn(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?)%s\s*;" % port, r"\1wire\2%s;" % port,
                             body, count=1, flags=re.M)
    if not (found and declared):
        sys.exit("eqcheck_job: port %s is not an output of %s" % (port, args.netlist))
(inputs / "net.v").write_text(header + end + body)

# UNKNOWNS IN THE REFERENCE
# Where the RTL gives x on a signal that can be reached (a read past the end of
# a store, an undriven net), the netlist may give any value, and under
# golden_x: free the search runs until its budget ends with no answer. Such
# findings switch the job to dont_care. An x constant alone (the default arm of
# a case that covers every value) is normally out of reach, so the job stays
# free, and one that can be reached fails the proof.
findings = [line.split() for line in open(inputs / "ref.findings")]
open_kinds = ("x", "undriven", "full_case", "parallel_case")
open_findings = [words for words in findings if words and words[0] in open_kinds]
for words in open_findings:
    print("eqcheck_job: the reference leaves open: %s" % " ".join(words))
golden_x = args.golden_x
if golden_x == "auto":
    reachable = [words for words in open_findings if words[:2] != ["x", "Const"]]
    golden_x = "dont_care" if reachable else "free"
print("eqcheck_job: golden_x: %s" % golden_x)

# JOB
clocks = args.clocks.split()
lines = [
    "input_paths:",
    "  - ['in/ref.v', 'in/ref.v.boxes']",
    "  - ['in/net.v', 'in/ref.v.boxes']",
    "verilog_design1_top: '%s'" % args.top,
    "verilog_design2_top: '%s'" % args.top,
    "liberty_files: %s" % quoted(args.libs.split()),
    "mode: replace",
    "golden_x: %s" % golden_x,
    "coarse_cells: true",
    "clock: %s" % quoted(clocks),
    "hints: ['in/hints']",
    "threads: %s" % args.threads,
    "budget_wall_s: %s" % args.budget,
    "report_json: report.json",
    "log_file: detail.log",
    "trace_vcd: difference.vcd",
]
if len(clocks) > 1:
    lines.append("control_rule: off")
if args.reset:
    lines.append("reset: %s" % level_map(args.reset))
    lines.append("reset_cycles: %s" % args.reset_cycles)
if args.constants:
    lines.append("constants: %s" % level_map(args.constants))

# Synthesis names in its hints the keys that its netlist needs (clock_gates).
for line in open(inputs / "hints" / "hints.lec"):
    if line.startswith("# the job needs "):
        lines.append(line[len("# the job needs "):].strip())

(work / "job.yaml").write_text("\n".join(lines) + "\n")
