#!/bin/sh
# ============================================================================
# timing_excerpts.sh
# Worst setup and hold path of each mode and corner from a sign-off run
# ============================================================================
#
# timing_excerpts.sh SIGNOFF_OUT DEST
#
# Copies the first path of OUT/timing/MODE/CORNER/setup.rpt and hold.rpt,
# up to its slack line, to DEST/MODE_CORNER_setup.txt and _hold.txt. Fails
# when a report is missing or holds no slack line.

set -e
out=$1
dest=$2
test -d "$out/timing" || { echo "timing excerpts: no $out/timing" >&2; exit 1; }
mkdir -p "$dest"
count=0
for dir in "$out"/timing/*/*/; do
  mode=$(basename "$(dirname "$dir")")
  corner=$(basename "$dir")
  for check in setup hold; do
    report=$dir/$check.rpt
    test -f "$report" || { echo "timing excerpts: no $report" >&2; exit 1; }
    file=$dest/${mode}_${corner}_$check.txt
    {
      echo "# Worst $check path of mode $mode at corner $corner, cut from the"
      echo "# sign-off run's timing/$mode/$corner/$check.rpt by scripts/timing_excerpts.sh"
      awk '{print} /slack \(/ {exit}' "$report"
    } > "$file"
    grep -q "slack (" "$file" || { echo "timing excerpts: no slack line in $report" >&2; exit 1; }
    count=$((count + 1))
  done
done
echo "timing excerpts: $count paths in $dest"
