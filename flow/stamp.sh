#!/bin/sh
# Writes the sha256 of the named files into the stamp, and touches the stamp only when they change,
# so that make redoes a stage on new content and not on new dates.
set -e
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
sums=$(sha256sum "$@")
if [ ! -f "$stamp" ] || [ "$sums" != "$(cat "$stamp")" ]; then
  printf '%s\n' "$sums" > "$stamp"
fi
