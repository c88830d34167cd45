#!/bin/bash
# tools/equiv_release.sh UNIT FOLDER [rtl/NAME.sv=FILE ...]
# Compares release 1.0's RTL of a unit, as the reference, with a netlist synthesized from the current RTL,
# sequentially from reset. NAME=FILE puts FILE in place of one current RTL file.
set -euo pipefail
unit=$1
folder=$2
shift 2
release=${RELEASE:-2ee517a}

station_files="rtl/hsa_pkg.sv rtl/hsa_clock_gate.sv rtl/hsa_sram.sv rtl/hsa_station_input.sv rtl/hsa_request_xbar.sv
  rtl/hsa_bank.sv rtl/hsa_response_xbar.sv rtl/hsa_retract.sv rtl/hsa_slots.sv rtl/hsa_station.sv"

# units, their reset and the inputs held in normal operation
blackbox=
case $unit in
  hsa_bank)
    files="rtl/hsa_pkg.sv rtl/hsa_clock_gate.sv rtl/hsa_sram.sv rtl/hsa_bank.sv"
    reset=reset_n
    constants="scan_en: 0"
    ;;
  hsa_slots)
    files="rtl/hsa_pkg.sv rtl/hsa_clock_gate.sv rtl/hsa_slots.sv"
    reset=reset_n
    constants="scan_en: 0"
    ;;
  hsa_station)
    files=$station_files
    reset=rst_n
    constants="scan_en: 0, test_mode: 0"
    ;;
  hsa_frame)
    files="rtl/hsa_pkg.sv rtl/hsa_clock_gate.sv rtl/hsa_frame.sv"
    reset=rst_n
    constants="scan_en: 0"
    ;;
  hsa_top)
    files="$station_files rtl/hsa_link_input.sv rtl/hsa_config.sv rtl/hsa_frame.sv rtl/hsa_top.sv"
    reset=rst_n
    constants="scan_en: 0, test_mode: 0"
    blackbox=hsa_station
    ;;
  *)
    echo "unknown unit $unit" >&2
    exit 4
    ;;
esac

# the checker refuses paths through links and inputs in its own folder
mkdir -p "$folder"
folder=$(realpath "$folder")
rm -rf "$folder/in" "$folder/release" "$folder/current" "$folder/synth"
mkdir -p "$folder/in" "$folder/release/rtl" "$folder/current/rtl"

# release RTL from git, current RTL from the work tree or a replacement
release_rtl=()
current_rtl=()
for file in $files; do
  git show "$release:$file" > "$folder/release/$file"
  release_rtl+=("$folder/release/$file")
  source=$file
  for replacement in "$@"; do
    if [ "${replacement%%=*}" = "$file" ]; then
      source=${replacement#*=}
    fi
  done
  cp "$source" "$folder/current/$file"
  current_rtl+=("$folder/current/$file")
done

# synthesis of the current RTL with the project's settings
cat > "$folder/current/clock.sdc" <<SDC
set clock_period 8.316
source constraints/clock.sdc
set_case_analysis 0 [get_ports scan_en]
SDC
start=$SECONDS
SYNTH_TOP=$unit SYNTH_OUT=$folder/synth SYNTH_RTL="${current_rtl[*]}" SYNTH_SDC=$folder/current/clock.sdc \
  SYNTH_BLACKBOX=$blackbox gatesyn tools/synth.tcl > "$folder/synth.log" 2>&1 \
  || { tail -n 30 "$folder/synth.log"; exit 5; }
echo "synthesis of $unit: $((SECONDS - start)) s"

libs=()
for lib in $SLOW_LIBS; do
  libs+=(--lib "$lib")
done
boxes=()
if [ -n "$blackbox" ]; then
  boxes=(--blackbox "$blackbox")
fi
gatesyn ref --top "$unit" "${libs[@]}" "${boxes[@]}" --findings "$folder/findings.txt" \
  -o "$folder/in/reference.v" "${release_rtl[@]}"

unknowns=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$folder/findings.txt"; then
  unknowns=dont_care
fi

# A memory ignores its address and write data while its port is disabled, and the gated registers of
# the current RTL hold a stale address there: both designs have these pins anded with the port enable.
mv "$folder/in/reference.v" "$folder/in/reference.unmasked.v"
python3 tools/mask_memory_pins.py "$folder/in/reference.unmasked.v" "$folder/in/reference.v"
python3 tools/mask_memory_pins.py "$folder/synth/synth.v" "$folder/in/netlist.v"
rm "$folder/in/reference.unmasked.v"
cp -r "$folder/synth/stages" "$folder/in/stages"

# Registers are free, and both designs are compared at their outputs and memory pins after two cycles
# of reset. The control rule is off because both designs have clock gates that the other lacks.
liberty=$(printf "'%s', " $SLOW_LIBS)
cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$unit'
verilog_design2_top: '$unit'
liberty_files: [${liberty%, }]
mode: reset
registers: free
clock_gates: as_enables
golden_x: $unknowns
coarse_cells: true
clock: ['clk']
control_rule: off
constants: {$constants}
reset: {$reset: 0}
reset_cycles: 2
hints: ['in/stages']
budget_wall_s: ${BUDGET:-1200}
threads: ${THREADS:-8}
report_json: 'report.json'
log_file: 'equiv.log'
trace_vcd: 'difference.vcd'
JOB

cd "$folder"
start=$SECONDS
status=0
eqcheck --config job.yaml || status=$?
echo "equivalence of $unit: exit $status after $((SECONDS - start)) s"
exit $status
