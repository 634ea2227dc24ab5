#!/usr/bin/env python3
# Deliberate test bug: a top scan chain stitched past one of its flops
import re
import sys

netlist_path = "build/flow/hailar_sched/results/asap7/hailar_sched/base/6_final.v"
table_path = "build/flow/hailar_sched/reports/asap7/hailar_sched/base/scan_chains.tsv"
chain = "20"
position = 50

# find the flop and the one ahead of it on the chain
names = {}
with open(table_path) as table:
    next(table)
    for line in table:
        fields = line.rstrip("\n").split("\t")
        if fields[0] == chain:
            names[int(fields[1])] = fields[2].replace("\\[", "[").replace("\\]", "]")
if position not in names or position - 1 not in names:
    sys.exit(f"skip_scan_flop: chain {chain} has no flops at {position - 1} and {position}")

with open(netlist_path) as netlist:
    text = netlist.read()


def scan_input(name):
    pattern = re.compile(r"^ \S+ \\?" + re.escape(name) + r" +\((?:[^;]*?)\.SI\(([^)]*)\)", re.M)
    match = pattern.search(text)
    if not match:
        sys.exit(f"skip_scan_flop: no scan input of {name} in {netlist_path}")
    return match


# Feed the flop from the scan input of the one ahead, so that flop drops out of the shift
ahead = scan_input(names[position - 1])
flop = scan_input(names[position])
text = text[:flop.start(1)] + ahead.group(1) + text[flop.end(1):]
with open(netlist_path, "w") as netlist:
    netlist.write(text)
print(f"skip_scan_flop: {names[position]} now shifts from {ahead.group(1)}, past {names[position - 1]}")
