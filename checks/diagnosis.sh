#!/usr/bin/env bash
# usage: checks/diagnosis.sh DIR NETLIST ORDER "BANK_PORT_ADDRESS_BIT ..." COMMAND...
# COMMAND simulates DIR/planted.v with the diagnosis bench, so the faults run one after another.
set -u
dir=$1
netlist=$2
order=$3
faults=$4
shift 4
mkdir -p "$dir"
rm -f "$dir"/bank*.log "$dir/planted.v"

if ! positions=$(checks/scan_lengths.py "$order") || ! flags=$(checks/scan_flags.py "$order" 4); then
  echo "diagnosis: fail, no chain positions from $order"
  exit 1
fi

named=0
missed=0
for fault in $faults; do
  read -r bank port address bit <<< "${fault//_/ }"
  log=$dir/bank${bank}_$port.log

  # read fault on one port of one macro
  sed "s/^ RM_IHPSG13_2P_256x16_c2_bm_bist \(\\\\g_bank\[$bank\]\.u_bank\.u_sram\.u_macro \)/ hsa_sram_fault #(.TARGET(\"g_bank[$bank]\"), .KIND(\"read\"), .ADDRESS($address), .BIT($bit), .PORT(\"$port\")) \1/" \
    "$netlist" > "$dir/planted.v"
  if [ "$(grep -c '^ hsa_sram_fault ' "$dir/planted.v")" -ne 1 ]; then
    missed=$((missed + 1))
    echo "diagnosis: bank $bank port $port: no macro of bank $bank in $netlist"
    continue
  fi

  status=0
  "$@" +fault_bank="$bank" +fault_port="$port" $positions $flags > "$log" 2>&1 || status=$?
  planted=$(grep -c '^FAULT PLANTED' "$log")
  grep '^diagnosis: bank' "$log"
  if [ $status -ne 0 ] || [ "$planted" -ne 1 ] || ! grep -q "^diagnosis: bank $bank port $port: .* the other 7 flags 0" "$log"; then
    missed=$((missed + 1))
    echo "diagnosis: bank $bank port $port: missed (exit $status, $planted macros planted), $log:" \
      "$(grep -m 1 -iE 'error|fatal' "$log" || tail -n 1 "$log")"
  else
    named=$((named + 1))
  fi
done

total=$((named + missed))
if [ $missed -eq 0 ] && [ $named -gt 0 ]; then
  echo "diagnosis: pass, each of $total planted faults read back at its own flag alone"
else
  echo "diagnosis: fail, $missed of $total planted faults not read back at their own flag alone"
  exit 1
fi
