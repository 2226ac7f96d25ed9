#!/bin/bash
# ============================================================================
# check_floorplan_case.sh
# Runs the floorplan check on one spoiled input
# ============================================================================
#
# check_floorplan_case.sh tests/cases/CASE.tcl
#
# A floorplan_* case edits a copy of the placed database, a settings_* case
# overrides flow settings. The check must fail, with the line that the case
# names after "# expect:".

case=$1
name=$(basename "$case" .tcl)
flow_dir=${FLOW_DIR:-build/flow}
work=$flow_dir/cases
mkdir -p "$work"
expect=$(sed -n 's/^# expect: //p' "$case")
openroad="openroad -no_init -exit -threads ${THREADS:-4}"

case $name in
  floorplan_*)
    cat > "$work/$name.spoil.tcl" <<SPOIL
read_db $flow_dir/place.odb
source $case
write_db $work/$name.odb
SPOIL
    $openroad "$work/$name.spoil.tcl" > "$work/$name.spoil.log" 2>&1 || {
      echo "$name: could not spoil the database" >&2
      exit 1
    }
    CHECK_DB=$work/$name.odb $openroad scripts/check_floorplan.tcl > "$work/$name.log" 2>&1
    status=$?
    ;;
  settings_*)
    CHECK_SETTINGS=$case $openroad scripts/check_floorplan.tcl > "$work/$name.log" 2>&1
    status=$?
    ;;
  *)
    echo "$name: unknown kind of case" >&2
    exit 1
    ;;
esac

if [ $status -eq 0 ]; then
  echo "$name: the check passed a spoiled input" >&2
  exit 1
fi
if ! grep -A10 -E "^FAIL" "$work/$name.log" | tr '\n' ' ' | grep -qE "$expect"; then
  echo "$name: the check failed without '$expect'" >&2
  grep -E "^(FAIL|Error)" "$work/$name.log" >&2
  exit 1
fi
echo "$name: failed as expected ($(grep -c '^FAIL' "$work/$name.log") items)"
