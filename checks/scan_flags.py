#!/usr/bin/env python3
"""Print the diagnosis bench's plusargs (+fail_a0_chain=3 +fail_a0_position=719 ...) for the
self-test's sticky fail flags, from a partition's chain order file, or with --table the
integration notes' table of them.

usage: scan_flags.py ORDER BANKS [--table]
"""
import csv
import re
import sys

if len(sys.argv) not in (3, 4) or sys.argv[3:] not in ([], ["--table"]):
    sys.exit(__doc__)
path = sys.argv[1]
banks = int(sys.argv[2])

flag = re.compile(r"g_bank\[(\d+)\]\.u_bank\.u_sram\.fail_([ab])(\$.*)?")
found = {}
lengths = {}
with open(path) as order:
    rows = csv.DictReader(order, delimiter="\t")
    if rows.fieldnames != ["chain", "position", "instance"]:
        sys.exit(f"{path}: unexpected header {rows.fieldnames}")
    for row in rows:
        lengths[int(row["chain"])] = lengths.get(int(row["chain"]), 0) + 1
        match = flag.fullmatch(row["instance"])
        if not match:
            continue
        key = (int(match.group(1)), match.group(2))
        if key in found:
            sys.exit(f"{path}: fail_{key[1]} of bank {key[0]} is listed twice")
        found[key] = (int(row["chain"]), int(row["position"]))

missing = [f"fail_{port} of bank {bank}" for bank in range(banks) for port in "ab" if (bank, port) not in found]
if missing:
    sys.exit(f"{path}: no chain entry for {', '.join(missing)}")

if sys.argv[3:] == ["--table"]:
    # the top's ports carry the partitions' chains after its own three, four for each station
    columns = ["Bank", "Port", "Flag", "Chain", "Top ``scan_out`` bit", "Position", "Shift clocks"]
    table = []
    for bank in range(banks):
        for port in "ab":
            chain, position = found[bank, port]
            table.append([str(bank), port.upper(), f"``fail_{port}``", str(chain), f"{3 + chain}+4s",
                          str(position), str(lengths[chain] - 1 - position)])
    widths = [max(len(text) for text in [column] + [row[index] for row in table]) for index, column in enumerate(columns)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(columns, widths)).rstrip())
    print(rule)
    for row in table:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    sys.exit(0)

print(" ".join(f"+fail_{port}{bank}_chain={found[bank, port][0]} +fail_{port}{bank}_position={found[bank, port][1]}"
               for bank in range(banks) for port in "ab"))
