#!/usr/bin/env python3
"""Writes the runs/ excerpts of a release run: the sign-off verdict lines of each configuration from
the log of make signoff, the main figures of every configuration in signoff.csv from the reports of
the same run, and the lines of the project's checks from the build folder's logs.

    flow/release_records.py SIGNOFF_LOG BUILD COMMIT RELEASE OUT_DIR

Each file says which run it comes from. A log that is missing or holds no verdict stops the script.
"""
import csv
import json
import re
import sys
from pathlib import Path

signoff_log, build, commit, release, out = sys.argv[1:6]
build = Path(build)
out = Path(out)
log = Path(signoff_log).read_text().splitlines()
origin = f"make signoff from a clean clone of commit {commit} (release {release})"


def fail(message):
    sys.exit(f"release_records: {message}")


def signoff_block(name):
    start = [i for i, line in enumerate(log) if re.match(rf"signoff \S+: {name} \(", line)]
    if len(start) != 1:
        fail(f"{len(start)} sign-off runs of {name} in {signoff_log}")
    for end in range(start[0], len(log)):
        if re.match(rf"SIGNOFF \w+ {name}\b", log[end]):
            return log[start[0]:end + 1]
    fail(f"no verdict of {name} in {signoff_log}")


def lines_of(path, pattern):
    path = build / path
    if not path.exists():
        fail(f"{path} is missing")
    found = [line.rstrip() for line in path.read_text().splitlines() if re.search(pattern, line)]
    if not found:
        fail(f"{path} has no line matching {pattern}")
    return found


def write(name, header, body):
    (out / name).write_text(header.rstrip() + "\n\n" + "\n".join(body).rstrip() + "\n")
    print(f"release_records: wrote {out / name}")


# The main figures of each configuration that the run judged, as the record check reads them: the
# names of the sign-off command's --record, and the bench figures other than the extremes. The first
# row names the run; its value is the number of figure rows.
record_names = {"cell_area_um2", "core_area_um2", "die_area_um2", "excepted_endpoints", "exceptions",
                "hold_slack_ns", "period_ns", "power_mw", "setup_slack_ns", "synth_cells",
                "throughput_per_slot", "timed_endpoints", "wire_length_um"}
runs_judged = [re.match(r"signoff \S+: (\S+) \(.*logs in (\S+)$", line) for line in log]
runs_judged = [(match.group(1), Path(match.group(2))) for match in runs_judged if match]
if not runs_judged:
    fail(f"no sign-off run in {signoff_log}")
rows = []
for config, folder in sorted(runs_judged):
    signoff_block(config)
    report = folder / "report.json"
    if not report.exists():
        fail(f"{report} is missing")
    figures = json.loads(report.read_text())["figures"]
    names = [name for name in sorted(figures) if name in record_names
             or (name.startswith("bench_") and not re.match(r"bench_(min|max)_", name))]
    if "power_mw" not in names:
        fail(f"{report} has no power figure")
    rows += [(config, name, f"{figures[name]:.6g}") for name in names]
with open(out / "signoff.csv", "w", newline="") as table:
    writer = csv.writer(table, lineterminator="\n")
    writer.writerow(["name", "figure", "value"])
    writer.writerow([f"written by flow/release_records.py from the reports of {origin}", "rows", len(rows)])
    writer.writerows(rows)
print(f"release_records: wrote {out / 'signoff.csv'}, {len(rows)} figures of {len(runs_judged)} configurations")

# sign-off runs
signoff_files = {
    "signoff_station.txt": (["hsa_station"], "the partition's base station-9"),
    "signoff_station_eco.txt": (["hsa_station_eco"],
                                "the ECO'd partition station-9-eco (eco/quality.tcl on station-9), "
                                "patched RTL and bench, frozen against station-9"),
    "signoff_top.txt": (["hsa_top"], "the top's base top-14 with four copies of station-9"),
    "signoff_top_eco.txt": (["hsa_top_eco"],
                            "the ECO'd top top-14-eco (eco/mask.tcl on top-14) with four copies of "
                            "station-9-eco, patched RTL and bench, frozen against top-14"),
    "signoff_bist.txt": (["hsa_station_bist", "hsa_top_bist", "hsa_station_eco_bist", "hsa_top_eco_bist"],
                         "the self-test configurations, --only bench,gatesim,power,ir, on station-9, "
                         "top-14, station-9-eco and top-14-eco"),
}
for name, (configs, what) in signoff_files.items():
    body = []
    for config in configs:
        body += signoff_block(config) + [""]
    write(name, f"signoff run of {', '.join(configs)}, in {origin}: {what}; verdict lines", body)

flat = r"^(flat|setup|hold|budget|macro clock|[0-9]+ (ports|outputs|inputs)|Error)"
runs = ["func_slow", "func_fast", "shift_slow", "shift_fast", "bist_slow", "bist_fast"]


def flat_body(folder, level):
    body = []
    for run in runs:
        body += lines_of(f"{folder}/hsa_{level}_{run}.log", flat) + [""]
    return body


write("flat_timing_station.txt",
      f"make flat-timing-station and the ECO'd partition's flat timing of make eco-flat-timing, in {origin}: "
      "each partition alone with its parasitics extracted at the corner's RC, one corner a session. "
      "station-9 first, then station-9-eco.",
      flat_body("checks/flat", "station") + ["station-9-eco", ""] + flat_body("checks/eco/flat", "station"))
write("flat_timing_top.txt",
      f"make flat-timing and make eco-flat-timing, in {origin}: top-14 with four copies of station-9, then "
      "top-14-eco with four copies of station-9-eco, linked flat, each level's parasitics extracted at the "
      "corner's RC (capacitance 1.12 and 0.88 times nominal), read_spef -path for each copy, one corner a session.",
      flat_body("checks/flat", "top") + ["top-14-eco with station-9-eco", ""] + flat_body("checks/eco/flat", "top"))

scan = r"^\s*scan:|ERROR"
write("scan_sim_station.txt",
      f"Scan shift of the routed partition, make scan-sim-station and make eco-scan-sim, in {origin}: every "
      "chain shifted at 40 ns with scan_en and test_mode high, the kit's cell models at zero delay, a random "
      "pattern of twice the longest chain, every bit compared one chain length later. station-9, then "
      "station-9-eco.",
      lines_of("checks/scan_station.log", scan) + ["", "station-9-eco"] + lines_of("checks/eco/scan_station.log", scan))
write("scan_sim_top.txt",
      f"Scan shift of the routed top, make scan-sim-top and make eco-scan-sim, in {origin}: top-14 with four "
      "copies of station-9, then top-14-eco with four copies of station-9-eco. Chains 0 to 2 are the top's "
      "own, 3 to 18 those of the four partitions.",
      lines_of("checks/scan_top.log", scan) + ["", "top-14-eco"] + lines_of("checks/eco/scan_top.log", scan))

xcheck = r"^xcheck:|ERROR"
write("xcheck.txt",
      f"Four-state reset check, make xcheck, make eco-xcheck and make eco-xcheck-station, in {origin}: reset "
      "held and released, the links idle with unknown data and then carrying candidates, the memories unknown; "
      "every control output and valid register tested for unknown bits in each of 200 cycles. RTL of the base "
      "top, routed station-9, the patched RTL of release 1.4, then routed station-9-eco.",
      lines_of("checks/xcheck_top.log", xcheck) + [""] + lines_of("checks/xcheck_station.log", xcheck) + ["", "patched RTL"]
      + lines_of("eco/src/build/checks/xcheck_top.log", xcheck) + ["", "station-9-eco"]
      + lines_of("checks/eco/xcheck_station.log", xcheck))

latency = r"^LATENCY|^pass|^FAIL"
write("latency.txt",
      f"make latency on the base RTL and make eco-latency on the patched RTL of release 1.4, in {origin}: "
      "single candidates with one hit on each layer of every bank on every station; lookup latency from P0 "
      "to the count, and end-to-end latency.",
      lines_of("tb/latency/test=latency.log", latency) + ["", "patched RTL"] + lines_of("eco/src/build/tb/latency/test=latency.log", latency))

diagnosis = r"^diagnosis:"
write("diagnosis.txt",
      f"make diagnosis and make eco-diagnosis, in {origin}: the self-test run on the routed partition with one "
      "read fault planted in a bank and port at a time, then a scan unload; the planted port's flag must be "
      "the only one set, at the chain position of the chain order file. station-9, then station-9-eco.",
      lines_of("checks/diagnosis/diagnosis.log", diagnosis) + ["", "station-9-eco"]
      + lines_of("checks/eco/diagnosis/diagnosis.log", diagnosis))

wide = r"^wide space:"
write("wide_space.txt",
      f"make wide-space and make eco-wide-space, in {origin}: the space beside TopMetal2 lines wider than "
      "5.0 um (kit rule TM2.bR) in the top's GDS with the partitions' layouts merged. top-14, then top-14-eco.",
      lines_of("checks/wide_space_top.log", wide) + ["", "top-14-eco"] + lines_of("checks/eco/wide_space_top.log", wide))
