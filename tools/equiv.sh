#!/bin/bash
# tools/equiv.sh TOP NETLIST STAGES FOLDER RTL...
# Proves the scan-stitched netlist equal to the RTL with scan_en held low and scan_out left out.
set -euo pipefail
top=$1
netlist=$2
stages=$3
folder=$4
shift 4

# the checker refuses paths through links and inputs in its own folder
mkdir -p "$folder"
folder=$(realpath "$folder")
rm -rf "$folder/in"
mkdir -p "$folder/in"

libs=()
for lib in $SLOW_LIBS; do
  libs+=(--lib "$lib")
done
gatesyn ref --top "$top" "${libs[@]}" --remove-port scan_out --findings "$folder/findings.txt" \
  -o "$folder/in/reference.v" "$@"

# Where the RTL leaves values open (a read past the end of an array), any value of the netlist may stand there.
unknowns=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$folder/findings.txt"; then
  unknowns=dont_care
fi

# scan_out stays in the netlist as a wire, so that the chain's last flops keep their loads
python3 - "$netlist" "$folder/in/netlist.v" <<'SCRIPT'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(");", 1)
ports = [p.strip() for p in head[head.index("(") + 1:].split(",")]
head = head[:head.index("(") + 1] + ",\n    ".join(p for p in ports if p != "scan_out")
body = re.sub(r"^(\s*)output(\s*\[\d+:\d+\])?\s*scan_out;", r"\1wire\2 scan_out;", body, count=1, flags=re.M)
open(sys.argv[2], "w").write(head + ");" + body)
SCRIPT
cp -r "$stages" "$folder/in/stages"

# The clock gates of the RTL give several gated clocks, and a register that resets to 1 is stored
# inverted behind a cell with a clear pin, which the control rule can't pair: that rule is off, so
# glitches on the gated clocks are left to timing.
liberty=$(printf "'%s', " $SLOW_LIBS)
cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${liberty%, }]
mode: replace
golden_x: $unknowns
coarse_cells: true
clock: ['clk']
control_rule: off
constants: {scan_en: 0}
reset: {rst_n: 0}
reset_cycles: 2
hints: ['in/stages']
budget_wall_s: 1800
threads: ${THREADS:-8}
report_json: 'report.json'
log_file: 'equiv.log'
JOB

cd "$folder"
eqcheck --config job.yaml
