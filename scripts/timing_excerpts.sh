#!/bin/sh
# ============================================================================
# timing_excerpts.sh
# Worst paths of each mode and corner, cut short
# ============================================================================
#
# timing_excerpts.sh SIGNOFF_OUT DEST
#   Copies the first path of OUT/timing/MODE/CORNER/setup.rpt and hold.rpt,
#   up to its slack line, to DEST/MODE_CORNER_setup.txt and _hold.txt.
#
# timing_excerpts.sh --reports REPORTS DEST
#   Writes DEST/MODE_CORNER.txt from the flow's reports (make reports): the
#   summary, then the worst setup and hold path up to their slack lines.
#   MODES and CORNERS name the set that must be there (default: func shift
#   mbist, slow typical fast).
#
# Either form fails when a report is missing or holds no slack line.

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
