#!/usr/bin/env python3
import argparse
import re
import sys
from collections import deque

from netlist import CONSTANT, read_lef_pins, read_netlists, read_sequential_cells, top_modules

MOST_CYCLES = 4
PLANNED_HOPS = 2
PARTITIONS = 4

# BUS PLAN STATIONS
# Dispatch to the north pair and return from the south pair pass the other
# partition's feedthrough, the rest pass a spine station in the top.
DISPATCH_STATION = {0: ((), "u_dsp_station0."), 1: (("u_part0",), "u_ft_station."),
                    2: ((), "u_dsp_station2."), 3: (("u_part2",), "u_ft_station.")}
RETURN_STATION = {0: (("u_part1",), "u_ft_station."), 1: ((), "u_ret_station1."),
                  2: (("u_part3",), "u_ft_station."), 3: ((), "u_ret_station3.")}

REGISTER_BIT = re.compile(r"\.(main_data\[\d+\]|main_valid|skid_valid)(?![\w\[])")


class Graph:
    """One module's nets, with what each one drives."""

    def __init__(self, module, modules, pins, sequential):
        self.module = module
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                parent[net] = parent.get(parent[net], parent[net])
                net = parent[net]
            return net

        for left, right in module.assigns:
            for target, source in zip(left, right):
                if CONSTANT not in (target, source):
                    parent[find(target)] = find(source)
        self.find = find
        self.comb = {}
        self.flop_loads = {}
        self.flop_outputs = {}
        self.sub_loads = {}
        self.subs = {}
        self.unknown = set()
        for cell, name, connections in module.instances:
            if cell in modules:
                child = modules[cell]
                links = []
                for pin, bits in connections.items():
                    for port_bit, bit in zip(child.port_bits(pin), bits):
                        if bit != CONSTANT:
                            links.append((port_bit, find(bit)))
                            self.sub_loads.setdefault(find(bit), []).append((name, port_bit))
                self.subs[name] = (cell, dict(links))
                continue
            if cell not in pins:
                self.unknown.add(cell)
                continue
            directions = pins[cell]
            inputs = [find(bit) for pin, bits in connections.items() if directions.get(pin) == "input"
                      for bit in bits if bit != CONSTANT]
            outputs = [find(bit) for pin, bits in connections.items() if directions.get(pin) == "output"
                       for bit in bits if bit != CONSTANT]
            if cell in sequential:
                # Only D is followed, because the scan input and the clock never carry a bus bit.
                for bit in connections.get("D", []):
                    self.flop_loads.setdefault(find(bit), []).append(name)
                if "D" in connections:
                    self.flop_outputs[name] = outputs
            else:
                for net in inputs:
                    self.comb.setdefault(net, []).extend(outputs)
        self.output_ports = {}
        for port in module.port_order:
            if module.directions.get(port) in ("output", "inout"):
                for port_bit in module.port_bits(port):
                    self.output_ports[find(port_bit)] = port_bit


class Design:
    def __init__(self, modules, top, pins, sequential):
        self.modules = modules
        self.pins = pins
        self.sequential = sequential
        self.graphs = {}
        self.top = top

    def graph(self, path):
        module = self.top
        for instance in path:
            module = self.graph_of(module).subs[instance][0]
        return self.graph_of(module)

    def graph_of(self, name):
        if name not in self.graphs:
            self.graphs[name] = Graph(self.modules[name], self.modules, self.pins, self.sequential)
        return self.graphs[name]

    def flops(self, path, pattern):
        graph = self.graph(path)
        return [(path, name) for name in graph.flop_outputs if re.match(pattern, name)]

    # Registers reached from these registers' outputs through logic alone, each
    # with the register it was first reached from.
    def next_registers(self, sources):
        seen = set()
        queue = deque()
        for source in sources:
            path, flop = source
            for net in self.graph(path).flop_outputs[flop]:
                queue.append((path, net, source))
        reached = {}
        self.entries = set()
        while queue:
            path, net, origin = queue.popleft()
            if (path, net) in seen:
                continue
            seen.add((path, net))
            graph = self.graph(path)
            for flop in graph.flop_loads.get(net, []):
                reached.setdefault((path, flop), origin)
            for output in graph.comb.get(net, []):
                queue.append((path, output, origin))
            for instance, port_bit in graph.sub_loads.get(net, []):
                child = self.graph(path + (instance,))
                self.entries.add((path + (instance,), port_bit))
                queue.append((path + (instance,), child.find(port_bit), origin))
            if path and net in graph.output_ports:
                outer = self.graph(path[:-1])
                link = outer.subs[path[-1]][1].get(graph.output_ports[net])
                if link is not None:
                    queue.append((path[:-1], link, origin))
        return reached

    def unloaded(self, path, port_bit):
        graph = self.graph(path)
        net = graph.find(port_bit)
        return not (graph.comb.get(net) or graph.flop_loads.get(net) or graph.sub_loads.get(net))

    def hops(self, source, target):
        """Register stages from the source register to the first target register, with the chain."""
        parents = {}
        frontier = [source]
        self.entered = set()
        for stage in range(1, MOST_CYCLES + 1):
            reached = self.next_registers(frontier)
            self.entered |= self.entries
            fresh = {flop: origin for flop, origin in reached.items() if flop not in parents and flop != source}
            parents.update(fresh)
            hits = [flop for flop in fresh if target(flop)]
            if hits:
                return stage, hits, parents
            frontier = list(fresh)
        return None, [], parents


def full_name(flop):
    path, name = flop
    return "/".join(path + (name,))


def bit_key(flop):
    found = REGISTER_BIT.search("." + flop[1])
    return found.group(1) if found else None


def check_bus(design, label, sources, target_path, target_prefix, station, expect_key, unloaded_pins):
    counts = {}
    faults = []
    notes = []
    stations = set()
    for source in sources:
        key = bit_key(source)
        stage, hits, parents = design.hops(source, lambda flop: flop[0] == target_path
                                           and flop[1].startswith(target_prefix))
        if stage is None:
            pins = [port_bit for path, port_bit in design.entered if path == target_path]
            dead = pins and all(design.unloaded(target_path, port_bit) for port_bit in pins)
            if dead and set(pins) <= set(unloaded_pins):
                counts["unloaded"] = counts.get("unloaded", 0) + 1
                notes.append(f"{full_name(source)} ends unloaded at {'/'.join(target_path)}/{pins[0]}")
                continue
            counts[stage] = counts.get(stage, 0) + 1
            if dead:
                faults.append(f"{full_name(source)} ends unloaded at {'/'.join(target_path)}/{pins[0]}")
            else:
                faults.append(f"{full_name(source)} reaches no {target_prefix.rstrip('.')} register "
                              f"within {MOST_CYCLES} cycles")
            continue
        counts[stage] = counts.get(stage, 0) + 1
        wanted = expect_key(key)
        matching = [flop for flop in hits if bit_key(flop) == wanted]
        if not matching:
            faults.append(f"{full_name(source)} arrives first at {full_name(hits[0])}, not at its own bit")
            continue
        chain = []
        flop = matching[0]
        while flop != source:
            flop = parents[flop]
            if flop != source:
                chain.append(flop)
        middle = [flop for flop in chain if not (flop[0] == station[0] and flop[1].startswith(station[1]))]
        stations.update(("/".join(flop[0] + (flop[1].split(".")[0],))) for flop in chain)
        if stage != PLANNED_HOPS or middle:
            faults.append(f"{full_name(source)}: {stage} hops through "
                          f"{', '.join(full_name(flop) for flop in chain) or 'no station'}")
    seen = ", ".join(f"{count} unloaded" if stage == "unloaded" else f"{count} at {stage} hops"
                     for stage, count in sorted(counts.items(), key=str))
    print(f"{label:<16} {len(sources):>4} bits  {seen:<26} through {', '.join(sorted(stations)) or '-'}")
    for note in notes:
        print(f"  note: {note}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Register hops of every dispatch and return bus bit "
                                     "between the top's and the partitions' port registers.")
    parser.add_argument("--netlist", nargs="+", required=True, help="the cluster's and the partition's netlists")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files that define the registers")
    parser.add_argument("--top", default="balsam_cluster")
    parser.add_argument("--unloaded", nargs="*", default=[],
                        help="partition pins that may end with no load, and so carry no latency")
    args = parser.parse_args()

    modules = read_netlists(args.netlist)
    if args.top not in modules:
        print(f"FAIL: no module {args.top} in {' '.join(args.netlist)} (tops found: {top_modules(modules)})")
        return 2
    design = Design(modules, args.top, read_lef_pins(args.lef), read_sequential_cells(args.liberty))
    top = design.graph(())
    missing = [name for name in (f"u_part{index}" for index in range(PARTITIONS))
               if name not in top.subs or top.subs[name][0] not in modules]
    if missing:
        print(f"FAIL: no netlist for {', '.join(missing)}; give the partition's netlist too")
        return 2
    for path in [()] + [(f"u_part{index}",) for index in range(PARTITIONS)]:
        if design.graph(path).unknown:
            print(f"FAIL: cells without a LEF view: {', '.join(sorted(design.graph(path).unknown)[:5])}")
            return 2

    faults = []
    for index in range(PARTITIONS):
        part = (f"u_part{index}",)
        buses = [
            (f"dispatch {index}", design.flops((), rf"u_dsp_reg{index}\.main_(data|valid)"),
             part, "u_dsp_port.", DISPATCH_STATION[index], lambda key: key),
            (f"dispatch {index} ready", design.flops(part, r"u_dsp_port\.u_skid\.skid_valid"),
             (), f"u_dsp_reg{index}.", DISPATCH_STATION[index], lambda key: "skid_valid"),
            (f"return {index}", design.flops(part, r"u_ret_port\.u_skid\.main_(data|valid)"),
             (), f"u_ret_reg{index}.", RETURN_STATION[index], lambda key: key),
            (f"return {index} ready", design.flops((), rf"u_ret_reg{index}\.skid_valid"),
             part, "u_ret_port.", RETURN_STATION[index], lambda key: "skid_valid"),
        ]
        for label, sources, target_path, target_prefix, station, expect_key in buses:
            wanted = 1 if label.endswith("ready") else 130
            if len(sources) != wanted:
                faults.append(f"{label}: {len(sources)} port register bits found, {wanted} expected")
                continue
            faults += check_bus(design, label, sources, target_path, target_prefix, station, expect_key,
                                args.unloaded)

    for fault in faults[:20]:
        print(f"  {fault}")
    if len(faults) > 20:
        print(f"  and {len(faults) - 20} more")
    if faults:
        print(f"FAIL: {len(faults)} bus bits differ from {PLANNED_HOPS} register hops through their planned station")
        return 1
    print(f"PASS: every loaded dispatch and return bus bit has {PLANNED_HOPS} register hops "
          f"(at most {MOST_CYCLES} allowed) through its planned station")
    return 0


if __name__ == "__main__":
    sys.exit(main())
