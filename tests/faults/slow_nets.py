#!/usr/bin/env python3
# Deliberate fault: slow nets in the parasitics
#
# Plants a deliberate test fault in a copy of the build. The resistance and capacitance of the
# chosen nets are multiplied in the SPEF, as if those wires had been routed far out of their way.

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Scale the parasitics of some nets of a SPEF file in place.")
parser.add_argument("spef", help="SPEF file, changed in place")
parser.add_argument("--nets", help="regular expression on net names")
parser.add_argument("--instances", help="regular expression on instance names, with --pins")
parser.add_argument("--pins", default="D,QN", help="pins of those instances whose nets are scaled")
parser.add_argument("--factor", type=float, default=20.0)
parser.add_argument("--first", action="store_true", help="scale only the first net found")
args = parser.parse_args()
if not args.nets and not args.instances:
    sys.exit("fault: give --nets or --instances")

with open(args.spef) as handle:
    lines = handle.readlines()

# Read the name map
names = {}
for line in lines:
    if line.startswith("*D_NET"):
        break
    match = re.match(r"^(\*\d+)\s+(\S+)", line)
    if match:
        names[match.group(1)] = match.group(2).replace("\\", "")

net_pattern = re.compile(args.nets) if args.nets else None
instance_pattern = re.compile(args.instances) if args.instances else None
pins = set(args.pins.split(","))


def chosen(net, connections):
    if net_pattern and net_pattern.search(names.get(net, net)):
        return True
    if instance_pattern:
        for instance, pin in connections:
            if pin in pins and instance_pattern.search(names.get(instance, instance)):
                return True
    return False


# Find each net's lines and its connections
nets = []
start = None
for number, line in enumerate(lines):
    if line.startswith("*D_NET"):
        start = number
        connections = []
    elif start is not None and line.startswith("*I "):
        instance, _, pin = line.split()[1].rpartition(":")
        connections.append((instance, pin))
    elif start is not None and line.startswith("*END"):
        net = lines[start].split()[1]
        if chosen(net, connections):
            nets.append((start, number))
        start = None
if args.first:
    nets = nets[:1]

# Scale every resistance and capacitance of those nets
for start, end in nets:
    section = None
    words = lines[start].split()
    words[2] = f"{float(words[2]) * args.factor:g}"
    lines[start] = " ".join(words) + "\n"
    print(f"fault: scaling {names.get(words[1], words[1])} by {args.factor:g}")
    for number in range(start + 1, end):
        line = lines[number]
        if line.startswith("*"):
            section = line.split()[0]
            continue
        words = line.split()
        if section in ("*CAP", "*RES") and len(words) >= 3:
            words[-1] = f"{float(words[-1]) * args.factor:g}"
            lines[number] = " ".join(words) + "\n"

with open(args.spef, "w") as handle:
    handle.writelines(lines)
print(f"fault: {len(nets)} nets of {args.spef} scaled")
if not nets:
    sys.exit(1)
