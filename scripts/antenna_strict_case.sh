#!/bin/bash
# ============================================================================
# antenna_strict_case.sh
# Runs the strict antenna check on one case layout
# ============================================================================
#
# antenna_strict_case.sh tests/cases/antenna_CASE.py
#
# The case script writes the faulty GDS, and with --clean its clean
# counterpart. The check must fail on the first, with the text that the case
# gives after "# expect:", and pass on the second.

case=$1
file=$(basename "$case")
name=${file%.*}
python=${ANTENNA_PYTHON:-${PYTHON_EXE:-python3}}
work=${ANTENNA_WORK:-build/antenna}/cases/$name
top=antenna_case
expect=$(sed -n 's/^# expect: //p' "$case")
start=$(date +%s)
mkdir -p "$work"

if [ -z "$expect" ]; then
  echo "$name: the case gives no expected text" >&2
  exit 1
fi

# Faulty layout
if ! "$python" "$case" "$work/fault.gds" --top $top > "$work/fault_gds.log" 2>&1; then
  echo "$name: could not write the GDS, see $work/fault_gds.log" >&2
  exit 1
fi
${MAKE:-make} --no-print-directory check-antenna-strict ANTENNA_GDS="$work/fault.gds" ANTENNA_TOP=$top \
  ANTENNA_WORK="$work/fault" > "$work/fault.log" 2>&1
status=$?
verdict=$(grep -E "^antenna strict (PASS|FAIL)" "$work/fault.log" | tail -n 1)
if [ $status -eq 0 ]; then
  echo "$name: the check passed the faulty layout" >&2
  exit 1
fi
if ! echo "$verdict" | grep -qE "$expect"; then
  echo "$name: the check failed with '$verdict', not '$expect'" >&2
  cat "$work/fault.log" >&2
  exit 1
fi
echo "$name: $verdict"

# Clean layout
if ! "$python" "$case" "$work/clean.gds" --top $top --clean > "$work/clean_gds.log" 2>&1; then
  echo "$name: could not write the clean GDS, see $work/clean_gds.log" >&2
  exit 1
fi
${MAKE:-make} --no-print-directory check-antenna-strict ANTENNA_GDS="$work/clean.gds" ANTENNA_TOP=$top \
  ANTENNA_WORK="$work/clean" > "$work/clean.log" 2>&1
status=$?
verdict=$(grep -E "^antenna strict (PASS|FAIL)" "$work/clean.log" | tail -n 1)
if [ $status -ne 0 ] || [ "$verdict" != "antenna strict PASS" ]; then
  echo "$name: the check did not pass the clean layout" >&2
  cat "$work/clean.log" >&2
  exit 1
fi
echo "$name (clean): $verdict"

echo "$name: failed and passed as expected in $(( $(date +%s) - start )) s"
