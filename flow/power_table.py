#!/usr/bin/env python3
"""Power of a sign-off power run, split by cell class and by register group.

usage: power_table.py RUN_FOLDER [GROUPS]

RUN_FOLDER is the --out folder of a sign-off run that held the power check.
Its power/instances.tsv gives each instance's power and activity/activity.tcl
the toggle rate of each pin, which tells a free-running clock (one rise and one
fall every period) from a gated one. GROUPS is how many register groups to list.
"""

import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

FREE_RUNNING = 0.9   # of the clock's own toggle rate


def unit_of(name):
    parts = re.sub(r"\[\d+\]", "[]", name).split(".")
    if parts[0].startswith("g_") and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0] if len(parts) > 1 else "top level"


def main():
    run = Path(sys.argv[1])
    groups = int(sys.argv[2]) if len(sys.argv) > 2 else 25
    table = run / "power" / "instances.tsv"
    activity_file = run / "activity" / "activity.tcl"
    report = json.loads((run / "report.json").read_text())

    activity = {}
    line_pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in activity_file.read_text().splitlines():
        match = line_pattern.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = float(match.group(2))
    if "clk" not in activity:
        sys.exit("no activity for the clock port clk")
    clock_rate = activity["clk"]

    rows = list(csv.DictReader(table.open(), delimiter="\t"))
    if not rows:
        sys.exit(f"{table} is empty")

    def rate(pin):
        if pin not in activity:
            return None
        return "free" if activity[pin] >= FREE_RUNNING * clock_rate else "gated"

    classes = defaultdict(lambda: [0, 0.0])
    registers = defaultdict(lambda: [0, 0.0, 0])
    units = defaultdict(lambda: [0, 0, 0.0])
    total = 0.0
    for row in rows:
        name = row["instance"].replace("\\", "")
        cell = row["cell"]
        power = float(row["total_w"]) * 1e3
        total += power
        if cell.startswith("RM_"):
            key = ("memory", cell, "")
        elif "dfrbp" in cell:
            key = ("flip-flop", "", rate(name + ".CLK"))
            group = re.sub(r"\d+", "N", re.sub(r"\[\d+\]", "[]", name.split("$")[0]))
            registers[group][0] += 1
            registers[group][1] += power
            registers[group][2] += key[2] == "free"
            units[unit_of(name)][0] += 1
            units[unit_of(name)][2] += power
        elif "lgcp" in cell:
            key = ("clock gate", cell, "")
            units[unit_of(name)][1] += 1
            units[unit_of(name)][2] += power
        elif name.startswith(("clkbuf", "clkload")):
            key = ("clock buffer", cell, rate(name + ".A"))
        elif "." not in name and cell.startswith("hsa_"):
            key = ("partition", name, "")
        elif cell.startswith(("sg13g2_buf", "sg13g2_dlygate")):
            key = ("other buffer", "", "")
        else:
            key = ("logic", "", "")
        classes[key][0] += 1
        classes[key][1] += power

    figures = report["figures"]
    print(f"run {run}: power_mw {figures['power_mw']:.3f}")
    for figure in ("internal", "switching", "leakage", "clock", "sequential", "combinational", "macro"):
        print(f"  {figure:14s} {figures[figure + '_power_mw']:8.3f} mW")
    print(f"  instances sum  {total:8.3f} mW")
    print()
    print("class            cell             clock  count       mW")
    for key, (count, power) in sorted(classes.items()):
        print(f"{key[0]:16s} {key[1]:16s} {key[2] or '':6s} {count:6d} {power:8.3f}")
    print()
    print("unit (flip-flops and clock gates)          flops  gates       mW")
    for unit, (flops, gates, power) in sorted(units.items(), key=lambda item: -item[1][2]):
        print(f"{unit:42s} {flops:6d} {gates:6d} {power:8.3f}")
    print()
    print("register group                                            flops  free       mW")
    for group, (count, power, free) in sorted(registers.items(), key=lambda item: -item[1][1])[:groups]:
        print(f"{group:56s} {count:6d} {free:5d} {power:8.3f}")


if __name__ == "__main__":
    main()
