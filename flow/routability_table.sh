#!/bin/bash
# usage: flow/routability_table.sh FOLDER TRIAL...
# One line a trial: overflow of the first routes, tightest area and timing at global route.
set -eo pipefail
folder=$1
shift
printf '%-16s %-12s %-9s %-24s %s\n' trial first_routes tightest area timing
for trial in "$@"; do
  log=$folder/$trial/logs/groute.log
  [ -f "$log" ] || { echo "$trial: no global route log $log" >&2; exit 1; }
  first=$(grep -m1 'Overflow of the first routes' "$log" | sed -E 's/.*routes: ([0-9]+) tracks.*/\1/')
  tight=$(grep 'Tightest area' "$log" | tail -n 1)
  percent=$(sed -E 's/.*um: ([0-9]+)% of what.*/\1/' <<< "$tight")
  area=$(sed -E 's/.*Tightest area (\([^)]*\) \([^)]*\)).*/\1/' <<< "$tight")
  timing=$(grep -h '^timing global_route' "$log" | tail -n 1 | sed 's/^timing global_route: //')
  [ -n "$first" ] && [ -n "$percent" ] && [ -n "$timing" ] || { echo "$trial: unparsed global route log $log" >&2; exit 1; }
  printf '%-16s %-12s %-9s %-24s %s\n' "$trial" "$first" "$percent%" "$area" "$timing"
done
