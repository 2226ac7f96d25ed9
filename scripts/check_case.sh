#!/bin/bash
# ============================================================================
# check_case.sh
# Runs a flow or floorplan check on one spoiled input
# ============================================================================
#
# check_case.sh tests/cases/CASE
#
# The check must fail, with the text that the case gives after "# expect:".

case=$1
file=$(basename "$case")
name=${file%.*}
flow_dir=${FLOW_DIR:-build/flow}
work=$flow_dir/cases/$name
mkdir -p "$work"
log=$work/check.log
expect=$(sed -n 's/^# expect: //p' "$case")
export THREADS=${THREADS:-4}
openroad="openroad -no_init -exit -threads $THREADS"

spoil() {
  source_db=${1:-place}
  cat > "$work/spoil.tcl" <<SPOIL
read_db $flow_dir/$source_db.odb
source $case
write_db $work/$source_db.odb
SPOIL
  $openroad "$work/spoil.tcl" > "$work/spoil.log" 2>&1 || {
    echo "$name: could not spoil the database" >&2
    exit 1
  }
}

case $name in
  floorplan_*)
    spoil
    CHECK_DB=$work/place.odb $openroad scripts/check_floorplan.tcl > "$log" 2>&1
    ;;
  routed_*)
    spoil final
    CHECK_DB=$work/final.odb $openroad scripts/check_floorplan.tcl > "$log" 2>&1
    ;;
  settings_*)
    CHECK_SETTINGS=$case $openroad scripts/check_floorplan.tcl > "$log" 2>&1
    ;;
  supply_*)
    spoil
    cat > "$work/supply.tcl" <<SUPPLY
source flow/checks.tcl
read_db $work/place.odb
set faults [supply_faults {VDD VSS}]
if {[llength \$faults] > 0} {
  utl::error FLW 90 "unconnected supply:\n  [join \$faults "\n  "]"
}
SUPPLY
    $openroad "$work/supply.tcl" > "$log" 2>&1
    ;;
  sdc_*)
    ln -sf "$(realpath "$flow_dir/place.odb")" "$work/place.odb"
    FLOW_DIR=$work MODE=func STAGE=place MODE_SDCS="func $case" \
      $openroad flow/timing.tcl > "$log" 2>&1
    ;;
  *)
    echo "$name: unknown kind of case" >&2
    exit 1
    ;;
esac
status=$?

if [ $status -eq 0 ]; then
  echo "$name: the check passed a spoiled input" >&2
  exit 1
fi
if ! tr '\n' ' ' < "$log" | grep -qE "$expect"; then
  echo "$name: the check failed without '$expect'" >&2
  grep -E "^(FAIL|Error|\[ERROR)" "$log" >&2
  exit 1
fi
echo "$name: failed as expected"
