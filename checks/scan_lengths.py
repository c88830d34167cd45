#!/usr/bin/env python3
"""Print the shift bench's plusargs (+lengthN=...) from chain order files.

usage: scan_lengths.py STATION_ORDER [TOP_ORDER PARTITIONS]

With the top's order, the top's own chains come first and each partition's chains follow
in instance order, as the top's scan ports number them.
"""
import csv
import sys


def lengths(path):
    counts = {}
    with open(path) as order:
        rows = csv.DictReader(order, delimiter="\t")
        if rows.fieldnames != ["chain", "position", "instance"]:
            sys.exit(f"{path}: unexpected header {rows.fieldnames}")
        for row in rows:
            chain = int(row["chain"])
            if int(row["position"]) != counts.get(chain, 0):
                sys.exit(f"{path}: chain {chain} skips to position {row['position']}")
            counts[chain] = counts.get(chain, 0) + 1
    if sorted(counts) != list(range(len(counts))):
        sys.exit(f"{path}: chains {sorted(counts)} are not numbered from 0")
    return [counts[chain] for chain in range(len(counts))]


station = lengths(sys.argv[1])
if len(sys.argv) == 2:
    chains = station
elif len(sys.argv) == 4:
    chains = lengths(sys.argv[2]) + station * int(sys.argv[3])
else:
    sys.exit(__doc__)

print(" ".join(f"+length{index}={length}" for index, length in enumerate(chains)))
