#!/usr/bin/env python3
"""Hold a netlist's spare cells to the list that spares.tcl wrote."""

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--list", required=True, help="spares.txt of the flow")
parser.add_argument("--tie", default="TIELOx1_ASAP7_75t_R", help="tie cell master")
parser.add_argument("--tie-pin", default="L")
parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for each master's pins")
arguments = parser.parse_args()

# Pin directions of every master
directions = collections.defaultdict(dict)
for lef in arguments.lef:
    master = pin = None
    for line in open(lef):
        fields = line.split()
        if fields[:1] == ["MACRO"]:
            master = fields[1]
        elif fields[:1] == ["PIN"] and master:
            pin = fields[1]
        elif fields[:1] == ["DIRECTION"] and master and pin:
            directions[master][pin] = fields[1]

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")

expected = {}
with open(arguments.list) as handle:
    for number, line in enumerate(handle, 1):
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"check_spares: {arguments.list}:{number}: cannot parse '{line.rstrip()}'")
        expected[fields[0]] = fields[1]
if not expected:
    sys.exit(f"check_spares: {arguments.list} lists no spare")

text = open(arguments.netlist).read()
instances = {}
for master, name, body in INSTANCE.findall(text):
    if master in ("module", "input", "output", "wire", "assign"):
        continue
    pins = {pin: net.strip() for pin, net in PIN.findall(body)}
    instances[name.strip().lstrip("\\")] = (master, pins)
if not instances:
    sys.exit(f"check_spares: no instance parsed in {arguments.netlist}")

tie_nets = {pins.get(arguments.tie_pin) for master, pins in instances.values() if master == arguments.tie}
tie_nets.discard(None)
loads = collections.Counter()
for master, pins in instances.values():
    for pin, net in pins.items():
        if directions.get(master, {}).get(pin) == "INPUT" and net:
            loads[net] += 1

# CHECKS
failures = []
counts = collections.Counter()
for name, master in sorted(expected.items()):
    if name not in instances:
        failures.append(f"{name} ({master}) is missing")
        continue
    found, pins = instances[name]
    if found != master:
        failures.append(f"{name} is {found}, listed as {master}")
        continue
    if master not in directions:
        failures.append(f"{name}: {master} is in no LEF given")
        continue
    counts[master] += 1
    is_flop = master.startswith("SDF")
    for pin, direction in directions[master].items():
        net = pins.get(pin, "")
        if direction == "OUTPUT":
            if not is_flop and net and loads[net]:
                failures.append(f"{name}/{pin} drives {loads[net]} pins on {net}")
        elif direction != "INPUT":
            continue
        elif pin in ("CLK", "SE", "SI"):
            if not net:
                failures.append(f"{name}/{pin} is unconnected")
        elif net not in tie_nets:
            failures.append(f"{name}/{pin} is on {net or 'nothing'}, not a tie cell")

print(f"check_spares: {arguments.netlist} against {arguments.list}")
for master in sorted(set(expected.values())):
    listed = sum(1 for value in expected.values() if value == master)
    print(f"  {master:24s} {counts[master]:4d} of {listed:4d}")
print(f"  {'all':24s} {sum(counts.values()):4d} of {len(expected):4d}")
for failure in failures:
    print(f"FAIL {failure}")
if failures:
    sys.exit(1)
print("PASS every listed spare is in place, unloaded and tied")
