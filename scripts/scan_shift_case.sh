#!/bin/bash
# ============================================================================
# scan_shift_case.sh
# Runs the scan shift check on one spoiled netlist
# ============================================================================
#
# scan_shift_case.sh tests/cases/scan_CASE.tcl
#
# The case edits a copy of the flow database (SCAN_DB) before its netlist is
# written. The check must fail, with the text that the case gives after
# "# expect:".

case=$1
file=$(basename "$case")
name=${file%.*}
flow_dir=${FLOW_DIR:-build/flow}
chains=${SCAN_CHAINS:-$flow_dir/scan_chains.txt}
work=${SCAN_WORK:-build/scanshift}/cases/$name
expect=$(sed -n 's/^# expect: //p' "$case")
mkdir -p "$work"
log=$work/check.log

if [ -z "$expect" ]; then
  echo "$name: the case gives no expected text" >&2
  exit 1
fi
if [ ! -f "${SCAN_DB:-}" ]; then
  echo "$name: no database '${SCAN_DB:-}' to spoil" >&2
  exit 1
fi

SCAN_SPOIL=$case SCAN_NETLIST=$work/netlist.v \
  openroad -no_init -exit scripts/scan_shift_netlist.tcl > "$work/spoil.log" 2>&1
if [ $? -ne 0 ] || [ ! -s "$work/netlist.v" ]; then
  echo "$name: could not spoil the netlist, see $work/spoil.log" >&2
  exit 1
fi

python3 scripts/scan_shift.py "$work/netlist.v" "$chains" --work "$work" > "$log" 2>&1
status=$?

if [ $status -eq 0 ]; then
  echo "$name: the check passed a spoiled netlist" >&2
  exit 1
fi
if ! tr '\n' ' ' < "$log" | grep -qE "$expect"; then
  echo "$name: the check failed without '$expect'" >&2
  cat "$log" >&2
  exit 1
fi
grep -E "FAIL" "$log"
echo "$name: failed as expected"
