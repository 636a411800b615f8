#!/usr/bin/env python3
import argparse
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

PROJECT_DIR = Path(__file__).resolve().parent.parent
TESTBENCH = PROJECT_DIR / "tests" / "scan" / "scan_shift_tb.sv"

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_[A-Z]+$")
BUFFER = re.compile(r"^(BUFx\w+|HB\d\w*)_ASAP7_75t_[A-Z]+$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_[A-Z]+$")
THRESHOLD = re.compile(r"(_ASAP7_75t_)(L|SL)\b")

WALK_RUN = 16
TAIL = 100


# LEF AND NETLIST

def pin_directions(lef_files):
    directions = {}
    for lef in lef_files:
        macro = None
        pin = None
        for line in Path(lef).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].upper()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def bus_base(pin):
    match = re.match(r"^(.*)\[(\d+)\]$", pin)
    return (match.group(1), int(match.group(2))) if match else (pin, None)


def bus_widths(cell_pins):
    widths = {}
    for pin in cell_pins:
        base, bit = bus_base(pin)
        if bit is not None:
            widths[base] = max(widths.get(base, 0), bit + 1)
    return widths


# Bit nets of a connection, most significant first. An escaped name runs to the next
# white space and may hold commas and brackets.
def split_terms(text):
    text = text.strip()
    if text.startswith("{"):
        text = text[1:text.rindex("}")]
    terms = []
    position = 0
    while position < len(text):
        char = text[position]
        if char.isspace() or char == ",":
            position += 1
            continue
        end = position
        if char == "\\":
            while end < len(text) and not text[end].isspace():
                end += 1
        else:
            while end < len(text) and text[end] != ",":
                end += 1
        terms.append(text[position:end].strip())
        position = end
    return terms


def parse_connections(body):
    connections = {}
    position = 0
    while True:
        start = body.find(".", position)
        if start < 0:
            break
        open_paren = body.index("(", start)
        pin = body[start + 1:open_paren].strip()
        depth = 1
        index = open_paren + 1
        while depth:
            char = body[index]
            if char == "\\":
                while not body[index].isspace():
                    index += 1
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            index += 1
        connections[pin] = body[open_paren + 1:index - 1]
        position = index
    return connections


class Netlist:
    def __init__(self, path):
        self.module = None
        self.ports = []       # (direction, msb, lsb, name)
        self.instances = []   # (cell, name, {pin: expression})
        self.assigns = []     # (left, right)
        statement = []
        for line in Path(path).read_text().splitlines():
            stripped = line.strip()
            if not statement and (not stripped or stripped.startswith("//")):
                continue
            statement.append(stripped)
            if stripped.endswith(";") or stripped == "endmodule":
                self.take(" ".join(statement))
                statement = []

    def take(self, text):
        if text.startswith("module "):
            self.module = text.split()[1].split("(")[0]
            return
        match = re.match(r"^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;$", text)
        if match:
            direction, msb, lsb, name = match.groups()
            self.ports.append((direction, None if msb is None else int(msb),
                               None if lsb is None else int(lsb), name))
            return
        if text.startswith(("wire ", "endmodule")):
            return
        if text.startswith("assign "):
            left, right = text[len("assign "):-1].split("=", 1)
            self.assigns.append((left.strip(), right.strip()))
            return
        match = re.match(r"^(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)\s*;$", text)
        if not match:
            raise SystemExit(f"scan_shift: cannot read netlist statement: {text[:120]}")
        cell, name, body = match.groups()
        self.instances.append((cell, name, parse_connections(body)))

    def port_bits(self, direction):
        bits = set()
        for port_direction, msb, lsb, name in self.ports:
            if port_direction != direction:
                continue
            if msb is None:
                bits.add(name)
            else:
                bits.update(f"{name}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1))
        return bits


def unescape(name):
    return name[1:] if name.startswith("\\") else name


# CHAIN TRACING

class ChainFault(Exception):
    pass


def build_drivers(netlist, directions):
    drivers = {}
    flops = []
    for index, (cell, name, connections) in enumerate(netlist.instances):
        cell_pins = directions.get(cell)
        if cell_pins is None:
            raise SystemExit(f"scan_shift: no LEF view of {cell} ({name})")
        widths = bus_widths(cell_pins)
        for pin, expression in connections.items():
            terms = split_terms(expression)
            if pin in widths:
                bits = {f"{pin}[{widths[pin] - 1 - position}]": term for position, term in enumerate(terms)}
            else:
                bits = {pin: terms[0]} if terms else {}
            for bit_pin, net in bits.items():
                if cell_pins.get(bit_pin) == "OUTPUT" and net:
                    drivers[net] = (index, bit_pin)
        if SCAN_FLOP.match(cell):
            flops.append(index)
    for left, right in netlist.assigns:
        drivers[left] = ("assign", right)
    return drivers, flops


# Walk back from a scan output through buffers, inverters and scan flops to a port.
# The flops come back in shift order, nearest the scan input first.
def trace_chain(netlist, drivers, input_bits, black_boxes, scan_out):
    flops = []
    inversions = 0
    net = scan_out
    seen = set()
    while True:
        if net in seen:
            raise ChainFault(f"{scan_out}: loop at net {net}")
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            if net in input_bits:
                return net, list(reversed(flops)), inversions
            raise ChainFault(f"{scan_out}: net {net} has no driver")
        if driver[0] == "assign":
            net = driver[1]
            continue
        index, pin = driver
        cell, name, connections = netlist.instances[index]
        if cell in black_boxes:
            return None, [], 0
        if SCAN_FLOP.match(cell) and pin == "QN":
            flops.append(index)
            inversions += 1
            net = connections.get("SI", "").strip()
        elif BUFFER.match(cell):
            net = connections["A"].strip()
        elif INVERTER.match(cell):
            inversions += 1
            net = connections["A"].strip()
        else:
            raise ChainFault(f"{scan_out}: reaches {cell} {unescape(name)} pin {pin}, "
                             "which is neither a scan flop, buffer nor inverter")


# Clock port behind a flop's clock pin, through clock gates, buffers and inverters
def clock_port(netlist, drivers, input_bits, net, known):
    path = []
    port = None
    while port is None:
        if net in known:
            port = known[net]
            break
        path.append(net)
        driver = drivers.get(net)
        if driver is None:
            port = net if net in input_bits else "none"
        elif driver[0] == "assign":
            net = driver[1]
        else:
            cell, _, connections = netlist.instances[driver[0]]
            if cell.startswith("ICG"):
                net = connections["CLK"].strip()
            elif BUFFER.match(cell) or INVERTER.match(cell):
                net = connections["A"].strip()
            else:
                port = "none"
    for step in path:
        known[step] = port
    return port


def read_listing(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 3:
            chains.setdefault(int(words[0]), []).append(words[2].replace("\\", ""))
    return chains


# SIMULATION FILES

def write_netlist_copy(source, target, break_at=None):
    text = THRESHOLD.sub(r"\1R", Path(source).read_text())
    if break_at is not None:
        instance, net = break_at
        pattern = re.compile(r"(" + re.escape(instance) + r"\s*\([^;]*?\.SI\()([^)]*?)(\))", re.S)
        text, count = pattern.subn(lambda match: match.group(1) + net + match.group(3), text, count=1)
        if count != 1:
            raise SystemExit(f"scan_shift: cannot rewire SI of {instance}")
    Path(target).write_text(text)


def write_black_box(netlist, directions, cell, target):
    cell_pins = directions[cell]
    widths = bus_widths(cell_pins)
    connections = next(instance[2] for instance in netlist.instances if instance[0] == cell)
    declarations = []
    for pin in connections:
        direction = cell_pins.get(pin) or cell_pins.get(f"{pin}[0]")
        keyword = "output" if direction == "OUTPUT" else "input"
        span = f" [{widths[pin] - 1}:0]" if pin in widths else ""
        declarations.append(f"    {keyword} wire{span} {pin}")
    text = f"module {cell} (\n" + ",\n".join(declarations) + "\n);\nendmodule\n"
    Path(target).write_text(text)


def port_hookup(netlist, clocks, scan_width, cycles):
    connections = []
    for direction, msb, lsb, name in netlist.ports:
        width = 1 if msb is None else abs(msb - lsb) + 1
        if direction == "output":
            value = f"scan_out_bits[{width - 1}:0]" if name == "scan_out" else ""
        elif name == "scan_in":
            value = f"scan_in_bits[{width - 1}:0]"
        elif name in clocks:
            value = "clk"
        elif name in ("scan_en", "test_mode") or name.startswith("rst"):
            value = f"{{{width}{{1'b1}}}}"
        else:
            value = f"{width}'d0"
        connections.append(f"    .{name}({value})")
    return (f"localparam SCAN_WIDTH = {scan_width};\n"
            f"localparam CYCLES = {cycles};\n\n"
            f"{netlist.module} dut (\n" + ",\n".join(connections) + "\n);\n")


# Walking one, walking zero, then pseudo-random bits. Each chain has its own seed, so
# two crossed chains never carry the same stream.
def chain_pattern(chain, cycles):
    bits = [0] * WALK_RUN + [1] + [0] * WALK_RUN + [1] * WALK_RUN + [0] + [1] * WALK_RUN
    generator = random.Random(7919 * (chain + 1))
    while len(bits) < cycles:
        bits.append(generator.getrandbits(1))
    return bits[:cycles]


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a stitched netlist")
    parser.add_argument("--netlist", required=True, help="Verilog written from the placed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, macro and block LEF files")
    parser.add_argument("--chains", type=int, required=True, help="chains that the level stitches")
    parser.add_argument("--listing", help="the stitcher's chain listing, compared when given")
    parser.add_argument("--black-box", nargs="*", default=[], help="hardened blocks, left empty")
    parser.add_argument("--clocks", nargs="+", default=["clk_core"])
    parser.add_argument("--models", nargs="+", required=True, help="cell and SRAM simulation models")
    parser.add_argument("--simulator", required=True, help="simulator command, to which the file list and top are added")
    parser.add_argument("--work", required=True, help="folder for the run")
    parser.add_argument("--break-chain", type=int, help="skip one flop of this chain in the simulated copy")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # TRACE
    directions = pin_directions(args.lef)
    netlist = Netlist(args.netlist)
    black_boxes = set(args.black_box)
    drivers, scan_flops = build_drivers(netlist, directions)
    input_bits = netlist.port_bits("input")
    output_bits = [bit for bit in netlist.port_bits("output") if bit.startswith("scan_out[")]
    scan_width = len(output_bits)

    faults = []
    chains = {}
    for scan_out in sorted(output_bits, key=lambda bit: bus_base(bit)[1]):
        index = bus_base(scan_out)[1]
        try:
            scan_in, flops, inversions = trace_chain(netlist, drivers, input_bits, black_boxes, scan_out)
        except ChainFault as fault:
            faults.append(str(fault))
            continue
        if scan_in is None:
            continue
        if scan_in != f"scan_in[{index}]":
            faults.append(f"{scan_out} starts at {scan_in}")
        if not flops:
            faults.append(f"{scan_out} has no scan flop")
            continue
        chains[index] = (flops, inversions % 2)

    # A chain never mixes clocks, and its clock must be a scan clock of the level.
    known_clocks = {}
    chain_clocks = {}
    for index, (flops, _) in sorted(chains.items()):
        ports = {clock_port(netlist, drivers, input_bits, netlist.instances[flop][2]["CLK"].strip(), known_clocks)
                 for flop in flops}
        chain_clocks[index] = ", ".join(sorted(ports))
        if len(ports) != 1 or not ports <= set(args.clocks):
            faults.append(f"chain {index} is clocked from {chain_clocks[index]}")

    if len(chains) != args.chains:
        faults.append(f"{len(chains)} chains traced, {args.chains} expected")
    on_chain = [flop for flops, _ in chains.values() for flop in flops]
    if len(set(on_chain)) != len(on_chain):
        faults.append("a scan flop lies on more than one chain")
    off_chain = len(set(scan_flops) - set(on_chain))
    if off_chain:
        faults.append(f"{off_chain} of {len(scan_flops)} scan flops are on no chain")

    if args.listing:
        listed = read_listing(args.listing)
        for index, (flops, _) in sorted(chains.items()):
            names = [unescape(netlist.instances[flop][1]).replace("\\", "") for flop in flops]
            if listed.get(index) != names:
                faults.append(f"chain {index} differs from the stitcher's listing "
                              f"({len(names)} flops traced, {len(listed.get(index, []))} listed)")

    for index, (flops, parity) in sorted(chains.items()):
        print(f"chain {index:2d}: {len(flops)} flops on {chain_clocks[index]}, "
              f"{'inverting' if parity else 'non-inverting'}")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults or not chains:
        print(f"scan shift: FAIL before simulation ({len(faults)} structural faults)")
        return 1

    # SIMULATION FILES
    longest = max(len(flops) for flops, _ in chains.values())
    cycles = 2 * longest + 4 * WALK_RUN + TAIL
    break_at = None
    if args.break_chain is not None:
        flops = chains[args.break_chain][0]
        victim = netlist.instances[flops[len(flops) // 2]]
        skipped = netlist.instances[flops[len(flops) // 2 - 1]]
        break_at = (victim[1], skipped[2]["SI"].strip())
        print(f"breaking chain {args.break_chain}: {unescape(victim[1])} now shifts from the "
              f"scan input of {unescape(skipped[1])}")
    write_netlist_copy(args.netlist, work / "netlist.v", break_at)

    files = [str(Path(model).resolve()) for model in args.models] + [str(work / "netlist.v")]
    for cell in sorted(black_boxes):
        write_black_box(netlist, directions, cell, work / f"{cell}_box.v")
        files.append(str(work / f"{cell}_box.v"))
    files.append(str(TESTBENCH))
    (work / "files.f").write_text("\n".join([f"-I{work}"] + files) + "\n")
    (work / "scan_shift_dut.svh").write_text(port_hookup(netlist, args.clocks, scan_width, cycles))

    patterns = {index: chain_pattern(index, cycles) for index in chains}
    with open(work / "scan_in.mem", "w") as handle:
        for cycle in range(cycles):
            word = ["0"] * scan_width
            for index, bits in patterns.items():
                word[scan_width - 1 - index] = str(bits[cycle])
            handle.write("".join(word) + "\n")

    # SIMULATION
    command = shlex.split(args.simulator) + ["-f", str(work / "files.f"), "--top", "scan_shift_tb"]
    with open(work / "sim.log", "w") as log:
        status = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        print(f"scan shift: FAIL, the simulator exited with {status} (see {work / 'sim.log'})")
        return 1
    samples = (work / "scan_out.txt").read_text().split()
    if len(samples) != cycles:
        print(f"scan shift: FAIL, {len(samples)} of {cycles} cycles sampled")
        return 1

    # COMPARE
    # The bit seen in cycle t entered the chain in cycle t - length.
    failed = 0
    for index, (flops, parity) in sorted(chains.items()):
        length = len(flops)
        bits = patterns[index]
        mismatches = []
        for cycle in range(length, cycles):
            seen = samples[cycle][scan_width - 1 - index]
            expected = str(bits[cycle - length] ^ parity)
            if seen != expected:
                mismatches.append((cycle, seen, expected))
        compared = cycles - length
        if mismatches:
            failed += 1
            cycle, seen, expected = mismatches[0]
            print(f"FAIL chain {index}: {len(mismatches)} of {compared} bits wrong, "
                  f"first at cycle {cycle} ({seen} for {expected})")
        else:
            print(f"pass chain {index}: {compared} bits through {length} flops")

    elapsed = time.time() - started
    if failed:
        print(f"scan shift: FAIL, {failed} of {len(chains)} chains ({elapsed:.0f} s)")
        return 1
    print(f"scan shift: PASS, {len(chains)} chains, {len(on_chain)} flops, {cycles} cycles ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
