#!/usr/bin/env python3
"""Copy a netlist with one flop of a scan chain bypassed, which the shift simulation must fail.

usage: skipped_flop.py NETLIST ORDER CHAIN POSITION OUT

The flop at POSITION takes its scan data from the input of the flop before it, so the chain
is one flop shorter than its order file says.
"""
import csv
import re
import sys

netlist, order, chain, position, out = sys.argv[1:6]
chain = int(chain)
position = int(position)

names = {}
with open(order) as rows:
    for row in csv.DictReader(rows, delimiter="\t"):
        if int(row["chain"]) == chain:
            names[int(row["position"])] = row["instance"]
if position < 1 or position not in names:
    sys.exit(f"{order}: chain {chain} has no position {position} with a flop before it")

text = open(netlist).read()


def scan_input(instance):
    match = re.search(r"\s\\?" + re.escape(instance) + r"\s+\([^;]*?\.SCD\(([^)]*)\)", text)
    if not match:
        sys.exit(f"{netlist}: no scan input on {instance}")
    return match


bypassed = scan_input(names[position - 1]).group(1)
target = scan_input(names[position])
text = text[:target.start(1)] + bypassed + text[target.end(1):]
open(out, "w").write(text)
print(f"chain {chain}: {names[position]} now skips {names[position - 1]}")
