#!/bin/sh
# Writes a copy of hand-off constraints with one fault, which the hand-off check must refuse:
# dropped_delay leaves out the maximum output delay of the last output port, stray_source puts back
# the source line of the project's own constraints, and wider_uncertainty takes 50 ps more for setup.
set -e
fault=$1
in=$2
out=$3
case $fault in
  dropped_delay)
    line=$(grep -n '^set_output_delay .* -max ' "$in" | tail -n 1 | cut -d: -f1)
    [ -n "$line" ] || { echo "$in has no maximum output delay" >&2; exit 1; }
    sed "${line}d" "$in" > "$out" ;;
  wider_uncertainty)
    sed 's/^set_clock_uncertainty -setup 0\.25\(0*\) /set_clock_uncertainty -setup 0.30 /' "$in" > "$out" ;;
  stray_source)
    { echo 'source /opt/signoff/sdc.tcl'; cat "$in"; } > "$out" ;;
  *)
    echo "unknown fault $fault" >&2; exit 1 ;;
esac
if cmp -s "$in" "$out"; then
  echo "$fault: nothing planted" >&2
  exit 1
fi
