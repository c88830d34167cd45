#!/usr/bin/env python3
"""Write a top netlist, and parasitics of its reset net, that wires four station partitions straight to
the top's link ports without the top's input registers, which the flat timing must fail: the
links' 3.7 ns input delay then reaches the partitions' 3.0 ns input budget unregistered.

usage: unregistered_top.py NETLIST SPEF
"""
import sys

netlist, spef = sys.argv[1:3]
stations = 4
chains = 4
top_chains = 3

ports = ["clk", "rst_n", "scan_en", "test_mode", "scan_in", "scan_out", "east_frame", "east_data",
         "bist_start", "bist_done", "bist_fail"]
lines = [f"module hsa_top ({', '.join(ports + [f'west{s}_{field}' for s in range(stations) for field in ('valid', 'data', 'threshold')])});"]
lines += [" input clk;", " input rst_n;", " input scan_en;", " input test_mode;"]
lines += [f" input [{top_chains + stations * chains - 1}:0] scan_in;", f" output [{top_chains + stations * chains - 1}:0] scan_out;"]
lines += [f" output [{stations - 1}:0] east_frame;", f" output [{48 * stations - 1}:0] east_data;"]
# the self-test's ports, wired straight as well; station 0 alone drives bist_done
lines += [" input bist_start;", " output bist_done;", f" output [{stations - 1}:0] bist_fail;"]
lines += [f" wire [{stations - 1}:0] station_done;", " assign bist_done = station_done[0];"]
for station in range(stations):
    lines += [f" input west{station}_valid;", f" input [131:0] west{station}_data;", f" input [3:0] west{station}_threshold;"]

for station in range(stations):
    first = top_chains + chains * station
    lines += [
        f" hsa_station u_station{station} (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .test_mode(test_mode),",
        f"    .scan_in(scan_in[{first + chains - 1}:{first}]), .scan_out(scan_out[{first + chains - 1}:{first}]),",
        f"    .cand_valid(west{station}_valid), .cand_data(west{station}_data), .cfg_threshold(west{station}_threshold),",
        f"    .surv_valid(east_frame[{station}]), .surv_data(east_data[{48 * station + 47}:{48 * station}]),",
        f"    .bist_start(bist_start), .bist_done(station_done[{station}]), .bist_fail(bist_fail[{station}]));",
    ]
lines += ["endmodule", ""]
open(netlist, "w").write("\n".join(lines))

header = ['*SPEF "ieee 1481-1999"', '*DESIGN "hsa_top"', '*DATE ""', '*VENDOR ""', '*PROGRAM ""', '*VERSION ""',
          '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []",
          "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
reset = ["*D_NET rst_n 0.02", "*CONN", "*P rst_n I"] + [f"*I u_station{s}:rst_n I" for s in range(stations)]
reset += ["*CAP", "1 rst_n 0.02", "*END", ""]
open(spef, "w").write("\n".join(header + reset))
