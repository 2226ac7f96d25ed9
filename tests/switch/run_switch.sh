#!/bin/bash
# ============================================================================
# run_switch.sh
# Icarus simulation of the stage clock switch alone
# ============================================================================
#
# run_switch.sh [--seeds N] [--case tests/cases/switch_CASE.patch] [-- +PLUSARGS]
#
# A case is applied to a copy of rtl/ in the work folder, and the check must
# then fail with the text that the case gives after "# expect:".

set -u

seeds=4
case=""
while [ $# -gt 0 ]; do
  case $1 in
    --seeds) seeds=$2; shift 2 ;;
    --case)  case=$2; shift 2 ;;
    --)      shift; break ;;
    *)       echo "run_switch.sh: unknown option $1" >&2; exit 2 ;;
  esac
done

work=${SWITCH_WORK:-build/switch}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
rtl_files="stage_clock_switch.v clock_gate.v sync_bit.v reset_sync.v"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

rtl=rtl
if [ -n "$case" ]; then
  name=$(basename "$case" .patch)
  expect=$(sed -n 's/^# expect: //p' "$case")
  if [ -z "$expect" ]; then
    echo "$name: the case gives no expected text" >&2
    exit 1
  fi
  work=$work/cases/$name
  rm -rf "$work"
  mkdir -p "$work/rtl"
  for file in $rtl_files; do
    cp "rtl/$file" "$work/rtl/"
  done
  if ! patch -s -d "$work" -p1 < "$case"; then
    echo "$name: the patch does not apply" >&2
    exit 1
  fi
  rtl=$work/rtl
fi
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

# Icarus warns for every edge-sensitive ifnone path of the kit's models.
iverilog -g2012 -o "$work/switch_tb.vvp" tests/switch/switch_tb.sv \
  $(for file in $rtl_files; do echo "$rtl/$file"; done) \
  -l "$cells/sg13g2_stdcell.v" -l "$cells/sg13g2_udp.v" 2> "$work/build.log"
if [ $? -ne 0 ]; then
  grep -v "sorry: ifnone" "$work/build.log" >&2
  echo "switch check FAIL: the bench does not build"
  exit 1
fi

log=$work/switch.log
: > "$log"
status=0
for seed in $(seq 1 "$seeds"); do
  vvp -n "$work/switch_tb.vvp" +seed="$seed" "$@" >> "$log" 2>&1 || status=1
  if ! tail -n 3 "$log" | grep -q "SWITCH PASS"; then
    status=1
  fi
done

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if [ -z "$case" ]; then
  grep -E "^stage clock switch|^select changes|^clk_out|^rst_n in core mode:|FAIL" "$log" | head -n 60
  if [ $status -eq 0 ]; then
    echo "switch check PASS, $seeds seeds"
  else
    echo "switch check FAIL, see $log"
  fi
  exit $status
fi

if [ $status -eq 0 ]; then
  echo "$name: the check passed a broken switch" >&2
  exit 1
fi
if ! grep -qE "$expect" "$log"; then
  echo "$name: the check failed without '$expect'" >&2
  exit 1
fi
grep -m 5 "FAIL" "$log"
echo "$name: failed as expected"
