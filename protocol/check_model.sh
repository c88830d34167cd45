#!/usr/bin/env bash
set -euo pipefail

source_file=$1
build_dir=$2
fault=${3:-}
expected=${4:-}
threads=${MODEL_THREADS:-4}
time_limit=${MODEL_TIMEOUT:-300}

for tool in rumur cpp cc timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "model: $tool not found (Debian package rumur provides rumur)" >&2
    exit 1
  fi
done

name=$(basename "$source_file" .m)
defines=()
if [ -n "$fault" ]; then
  name="${name}_${fault,,}"
  defines=("-D$fault")
fi
mkdir -p "$build_dir"
log="$build_dir/$name.log"

# the source is Murphi, so cpp is told to read it as C
cpp -x c -P -undef -nostdinc "${defines[@]}" "$source_file" -o "$build_dir/$name.m"
rumur --threads "$threads" --deadlock-detection stuttering \
  --counterexample-trace diff --colour off \
  -o "$build_dir/$name.c" "$build_dir/$name.m"
cc -O2 -mcx16 -o "$build_dir/$name" "$build_dir/$name.c" -lpthread

status=0
start=$(date +%s)
timeout "$time_limit" "$build_dir/$name" >"$log" 2>&1 || status=$?
elapsed=$(( $(date +%s) - start ))
summary=$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | sed 's/^[[:space:]]*//')

if [ "$status" -eq 124 ]; then
  echo "model $name: FAIL, did not finish in $time_limit s" >&2
  exit 1
fi

if [ -z "$fault" ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$log" && [ -n "$summary" ]; then
    echo "model $name: PASS, $summary (wall $elapsed s, $threads threads)"
    exit 0
  fi
  echo "model $name: FAIL (exit $status), see $log" >&2
  grep -A3 'error trace for' "$log" >&2 || true
  exit 1
fi

# a fault variant must stop on its own counterexample
if [ "$status" -ne 0 ] && grep -q 'error(s) found' "$log" && grep -qE "$expected" "$log"; then
  echo "model $name: counterexample found as expected ($expected), $summary"
  grep -E 'fired\.$' "$log" | sed 's/^/  /'
  exit 0
fi
echo "model $name: FAIL, expected a counterexample with \"$expected\" (exit $status), see $log" >&2
exit 1
