#!/usr/bin/env python3
# usage: lockstep_summary.py LOG...
# Each LOG has a LOG.status file beside it with the run's exit status. Prints the figures of every
# run and their sums, and exits 1 unless every run exited 0 with LOCKSTEP PASS and all its figures.
import re
import sys
from pathlib import Path

FIGURES = {
    "cycles": re.compile(r"^lockstep: seed \d+, (\d+) cycles, (\d+) resets$"),
    "words": re.compile(r"^lockstep: (\d+) candidates, (\d+) packets$"),
    "accepted": re.compile(r"^lockstep: accepted (\d+) (\d+) (\d+) (\d+)$"),
    "survivors": re.compile(r"^lockstep: survivors (\d+) (\d+) (\d+) (\d+)$"),
    "frames": re.compile(r"^lockstep: (\d+) frames compared, (\d+) with survivors, at most (\d+) records in one$"),
}
COLUMNS = ["cycles", "resets", "candidates", "packets", "accepted", "survivors", "frames", "with survivors"]


def read_run(log):
    status_file = Path(str(log) + ".status")
    if not log.exists() or not status_file.exists():
        return None, f"{log}: no log or exit status"
    lines = log.read_text(errors="replace").splitlines()
    status = status_file.read_text().strip()
    failure = next((line for line in lines if line.startswith("LOCKSTEP FAIL")), None)
    if failure:
        return None, f"{log}: {failure}"
    if status != "0" or "LOCKSTEP PASS" not in lines:
        last = next((line for line in reversed(lines) if line.strip()), "no output")
        return None, f"{log}: exit {status}, last line: {last}"

    values = {}
    for name, pattern in FIGURES.items():
        match = next((m for m in map(pattern.match, lines) if m), None)
        if not match:
            return None, f"{log}: no line of {name}"
        values[name] = [int(group) for group in match.groups()]
    return {
        "cycles": values["cycles"][0],
        "resets": values["cycles"][1],
        "candidates": values["words"][0],
        "packets": values["words"][1],
        "accepted": sum(values["accepted"]),
        "survivors": sum(values["survivors"]),
        "frames": values["frames"][0],
        "with survivors": values["frames"][1],
        "stations": values["survivors"],
        "most": values["frames"][2],
    }, None


def main():
    logs = [Path(name) for name in sys.argv[1:]]
    if not logs:
        sys.exit("usage: lockstep_summary.py LOG...")

    totals = dict.fromkeys(COLUMNS, 0)
    stations = [0, 0, 0, 0]
    most = 0
    passed = 0
    failed = 0
    print(f"{'run':<16}" + "".join(f"{column:>16}" for column in COLUMNS))
    for log in logs:
        run, problem = read_run(log)
        if problem:
            failed += 1
            print(f"FAIL  {problem}")
            continue
        passed += 1
        print(f"{log.stem:<16}" + "".join(f"{run[column]:>16,}" for column in COLUMNS))
        for column in COLUMNS:
            totals[column] += run[column]
        stations = [total + count for total, count in zip(stations, run["stations"])]
        most = max(most, run["most"])

    print(f"{'total':<16}" + "".join(f"{totals[column]:>16,}" for column in COLUMNS))
    print("survivors by station: " + ", ".join(f"{count:,}" for count in stations)
          + f", at most {most} records in one frame")
    print(f"lockstep: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
