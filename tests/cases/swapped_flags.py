#!/usr/bin/env python3
"""Copy a chain order file with the entries of one bank's fail_a and fail_b swapped.

usage: swapped_flags.py ORDER BANK OUTPUT
"""
import re
import sys

if len(sys.argv) != 4:
    sys.exit(__doc__)
source, bank, output = sys.argv[1], int(sys.argv[2]), sys.argv[3]

with open(source) as order:
    lines = order.read().splitlines()

flag = re.compile(rf"g_bank\[{bank}\]\.u_bank\.u_sram\.fail_([ab])(\$.*)?")
rows = {}
for index, line in enumerate(lines[1:], start=1):
    match = flag.fullmatch(line.split("\t")[2])
    if match:
        rows[match.group(1)] = index
if sorted(rows) != ["a", "b"]:
    sys.exit(f"{source}: fail_a and fail_b of bank {bank} not both listed")

a_fields = lines[rows["a"]].split("\t")
b_fields = lines[rows["b"]].split("\t")
a_fields[2], b_fields[2] = b_fields[2], a_fields[2]
lines[rows["a"]] = "\t".join(a_fields)
lines[rows["b"]] = "\t".join(b_fields)

with open(output, "w") as order:
    order.write("\n".join(lines) + "\n")
print(f"{output}: fail_a of bank {bank} now at chain {b_fields[0]} position {b_fields[1]},"
      f" fail_b at chain {a_fields[0]} position {a_fields[1]}")
