#!/usr/bin/env bash
# usage: tb/runs.sh LOG_DIR PERIOD_NS "RUN RUN ..." COMMAND...
# A run is a plusargs entry with commas for spaces. It passes when the
# command exits 0, the last line before the simulator's own report is
# BENCH PASS, and no line says BENCH FAIL.
set -u
dir=$1
period=$2
runs=$3
shift 3
mkdir -p "$dir"

passed=0
failed=0
for run in $runs; do
  args=${run//,/ }
  name=$(echo "$args" | tr -d + | tr ' ' ,)
  log=$dir/$name.log
  status=0
  "$@" $args +period_ns="$period" > "$log" 2>&1 || status=$?
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    echo "pass  $name  $(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    echo "FAIL  $name  $(grep -m 1 -E 'BENCH FAIL|%Error|ERROR|Assertion' "$log" || echo "exit $status, last line: $last")"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
