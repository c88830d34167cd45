#!/usr/bin/env python3
"""Write the probes of the four-state check for a netlist: the output of every flop whose
register name holds 'valid'.

usage: xcheck_probes.py NETLIST OUT
"""
import re
import sys

netlist, out = sys.argv[1:3]
flops = re.findall(r"^\s*sg13g2_s?dfr\w*\s+(\\\S*valid\S*)\s", open(netlist).read(), flags=re.M)
names = {flop.split("$")[0].lstrip("\\") for flop in flops}
for register in ("u_input.p0_valid", "u_slots.surv_valid"):
    if register not in names:
        sys.exit(f"{netlist}: no flop for {register}")

with open(out, "w") as probes:
    for flop in sorted(flops):
        probes.write(f"`PROBE(dut.{flop} .Q)\n")
print(f"{len(flops)} valid registers probed")
