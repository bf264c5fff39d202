#!/bin/bash
# Usage: tests/own/test_hold_cells.sh FINAL_DATABASE [PLACED_DATABASE]
# scripts/report_hold_cells.tcl must pass on the final database with generous bounds and fail
# with bounds below its counts, on a missing database, and on a placed database that holds no
# hold cells yet.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
database=${1:?give the final database}
placed=${2:-$(dirname "$database")/3_place.odb}
work=${OWN_DIR:-$root/build/own}/bad/hold_cells
rm -rf "$work"
mkdir -p "$work"

fail() {
  echo "test_hold_cells: FAIL: $*"
  exit 1
}

report() {
  local odb=$1 log=$2
  shift 2
  env NRUTX_DB="$odb" "$@" timeout 900 openroad -threads 4 -no_init -no_splash -exit \
    "$root/scripts/report_hold_cells.tcl" > "$log" 2>&1
}

[ -f "$database" ] || fail "no database $database"

# GENEROUS BOUNDS
report "$database" "$work/reference.log" NRUTX_HOLD_MAX=100000 NRUTX_HOLD_SCAN_MAX=100000 ||
  { cat "$work/reference.log"; fail "the final database does not pass generous bounds"; }
grep "^total\|PASS" "$work/reference.log"
total=$(awk '$1 == "total" {print $2}' "$work/reference.log")
scan=$(sed -n 's/^hold cells on strings to scan SI pins: \([0-9]*\) .*/\1/p' "$work/reference.log")
[ -n "$total" ] && [ "$total" -gt 0 ] || fail "no hold cells counted on the final database"
[ -n "$scan" ] || fail "no scan SI figure in the report"

# BOUNDS BELOW THE COUNTS
report "$database" "$work/total.log" NRUTX_HOLD_MAX=$((total - 1)) && fail "a total bound of $((total - 1)) passes"
grep -q "^hold cells: $total (limit $((total - 1))) FAIL" "$work/total.log" || fail "the total bound is not reported as failing"
report "$database" "$work/scan.log" NRUTX_HOLD_SCAN_MAX=$((scan - 1)) && fail "a scan SI bound of $((scan - 1)) passes"
grep -q "^hold cells on strings to scan SI pins: $scan (limit $((scan - 1))) FAIL" "$work/scan.log" ||
  fail "the scan SI bound is not reported as failing"
grep "FAIL" "$work/total.log" "$work/scan.log"

# MISSING DATABASE
report "$work/missing.odb" "$work/missing.log" NRUTX_HOLD_MAX=100000 && fail "a missing database passes"
grep -q "FAIL: set NRUTX_DB to a readable database" "$work/missing.log" || fail "the missing database is not named"

# Hold repair runs after the tree, so the placed database has nothing to match.
[ -f "$placed" ] || fail "no placed database $placed"
report "$placed" "$work/placed.log" NRUTX_HOLD_MAX=100000 && fail "a database without hold cells passes"
grep -q "no instance matches any hold cell name pattern FAIL" "$work/placed.log" ||
  fail "the empty match is not reported"

echo "test_hold_cells: PASS ($total hold cells pass generous bounds; bounds below the counts, a missing database and one without hold cells fail)"
