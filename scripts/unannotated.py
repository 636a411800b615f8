#!/usr/bin/env python3
import argparse
import re
import sys

# Unannotated drivers from report_parasitic_annotation in a check log, split into
# drivers without a net or with a net that has no load, which have no wire to
# extract, and the rest, which must be none. A missing report fails.
parser = argparse.ArgumentParser()
parser.add_argument("log")
parser.add_argument("--netlist", required=True)
args = parser.parse_args()

text = open(args.log).read()
report = re.search(r"Found (\d+) unannotated drivers\.\n(.*?)(?=^Found|^CHECK end)", text, re.M | re.S)
if not report:
    print("no annotation report")
    sys.exit(1)
drivers = [line.strip() for line in report.group(2).splitlines() if line.strip()]
if len(drivers) != int(report.group(1)):
    print(f"{report.group(1)} reported, {len(drivers)} listed")
    sys.exit(1)

# Connections of every net, and the ports, from the netlist
netlist = open(args.netlist).read()
connections = {}
driven = {}
instances = set()
instance = re.compile(r"^\s*(\S+)\s+(\\\S+ |\S+)\s*\((.*?)\);", re.M | re.S)
pin = re.compile(r"\.(\w+)\((\\\S+ |[^()\s]+)\s*\)")
for match in instance.finditer(netlist):
    name = match.group(2).strip().lstrip("\\")
    instances.add(name)
    for pin_name, net in pin.findall(match.group(3)):
        net = net.strip().lstrip("\\")
        connections[net] = connections.get(net, 0) + 1
        driven[f"{name}/{pin_name}"] = net
ports = set(re.findall(r"^\s*(?:input|output|inout)\s*(?:\[\d+:\d+\])?\s*(\S+?)\s*;", netlist, re.M))

unloaded = 0
missed = []
for driver in drivers:
    driver = driver.replace("\\", "")
    net = driven.get(driver)
    known = driver.rsplit("/", 1)[0] in instances
    if known and (net is None or connections.get(net) == 1 and net.split("[")[0] not in ports):
        unloaded += 1
    else:
        missed.append(driver)
for driver in missed[:10]:
    print(f"unannotated: {driver}")
print(f"{len(missed)} unannotated nets and {unloaded} drivers without a load")
sys.exit(1 if missed else 0)
