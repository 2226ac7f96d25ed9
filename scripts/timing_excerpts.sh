#!/bin/sh
# ============================================================================
# timing_excerpts.sh
# Worst paths of each mode and corner, cut short
# ============================================================================

set -e

fail() {
  echo "timing excerpts: $*" >&2
  exit 1
}

# First path of a report, up to and with its slack line
first_path() {
  awk '/^Startpoint:/ {found = 1} found {print} found && /slack \(/ {exit}' "$1"
}

# ----------------------------------------------------------------------------
# Flow reports
# ----------------------------------------------------------------------------

# timing_excerpts.sh --reports REPORTS DEST, after make reports
if [ "$1" = "--reports" ]; then
  reports=$2
  dest=$3
  test -n "$dest" || fail "usage: timing_excerpts.sh --reports REPORTS DEST"
  test -d "$reports" || fail "no $reports"
  mkdir -p "$dest"
  count=0
  for mode in ${MODES:-func shift mbist}; do
    for corner in ${CORNERS:-slow typical fast}; do
      prefix=$reports/${mode}_$corner
      for part in summary.txt setup.rpt hold.rpt; do
        test -f "${prefix}_$part" || fail "no ${prefix}_$part"
      done
      file=$dest/${mode}_$corner.txt
      {
        echo "# Mode $mode at corner $corner, cut from the flow's reports"
        echo "# (make reports) by scripts/timing_excerpts.sh"
        echo
        cat "${prefix}_summary.txt"
        for check in setup hold; do
          echo
          echo "# Worst $check path"
          echo
          first_path "${prefix}_$check.rpt"
        done
      } > "$file"
      test "$(grep -c 'slack (' "$file")" -eq 2 || fail "no slack line in ${prefix}_setup.rpt or _hold.rpt"
      count=$((count + 1))
    done
  done
  echo "timing excerpts: $count modes and corners in $dest"
  exit 0
fi

# ----------------------------------------------------------------------------
# Sign-off run
# ----------------------------------------------------------------------------

# timing_excerpts.sh SIGNOFF_OUT DEST
out=$1
dest=$2
test -d "$out/timing" || fail "no $out/timing"
mkdir -p "$dest"
count=0
for dir in "$out"/timing/*/*/; do
  mode=$(basename "$(dirname "$dir")")
  corner=$(basename "$dir")
  for check in setup hold; do
    report=$dir/$check.rpt
    test -f "$report" || fail "no $report"
    file=$dest/${mode}_${corner}_$check.txt
    {
      echo "# Worst $check path of mode $mode at corner $corner, cut from the"
      echo "# sign-off run's timing/$mode/$corner/$check.rpt by scripts/timing_excerpts.sh"
      awk '{print} /slack \(/ {exit}' "$report"
    } > "$file"
    grep -q "slack (" "$file" || fail "no slack line in $report"
    count=$((count + 1))
  done
done
echo "timing excerpts: $count paths in $dest"
