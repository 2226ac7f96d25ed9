#!/bin/bash
# ============================================================================
# run_stage.sh
# Runs a flow stage when its inputs' contents change
# ============================================================================
#
# run_stage.sh STAGE OUTPUT INPUT... -- COMMAND...
#
# The stage is skipped when OUTPUT exists and the hash of the input files and
# the command line equals the one stored by its last successful run.

set -o pipefail

stage=$1
output=$2
shift 2

inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift

flow_dir=${FLOW_DIR:?FLOW_DIR is not set}
mkdir -p "$flow_dir/logs"
stamp=$flow_dir/$stage.hash
log=$flow_dir/logs/$stage.log

for file in "${inputs[@]}"; do
  if [ ! -f "$file" ]; then
    echo "$stage: missing input $file" >&2
    exit 1
  fi
done

# File names and contents, the command and the settings passed in the
# environment all count.
hash=$( {
  for file in "${inputs[@]}"; do
    echo "$file"
    sha256sum < "$file"
  done
  echo "$*"
  echo "$MODE_SDCS"
} | sha256sum | cut -d' ' -f1)

if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "$stage: up to date"
  exit 0
fi

rm -f "$stamp"
echo "$stage: running, log in $log"
start=$(date +%s)
"$@" > "$log" 2>&1
status=$?
end=$(date +%s)
echo "$((end - start))" > "$flow_dir/logs/$stage.seconds"

if [ $status -ne 0 ] || [ ! -f "$output" ]; then
  grep -E "ERROR|Error" "$log" | tail -n 20 >&2
  echo "$stage: failed after $((end - start)) s" >&2
  exit 1
fi

echo "$hash" > "$stamp"
echo "$stage: done in $((end - start)) s"
