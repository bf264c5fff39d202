#!/bin/bash
# Usage: tests/own/test_report_physical.sh [DATABASE]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
database=${1:-$root/build/flow/results/asap7/nrutx/base/3_place.odb}
work=$root/build/own/bad/report_physical
rm -rf "$work"
mkdir -p "$work"

fail() {
  echo "test_report_physical: FAIL: $*"
  exit 1
}

report() {
  NRUTX_DB=$1 timeout 3600 openroad -no_init -no_splash -exit "$root/scripts/report_physical.tcl" > "$2" 2>&1
}

break_copy() {
  NRUTX_DB=$database NRUTX_BREAK=$1 NRUTX_BROKEN_DB=$2 timeout 1800 \
    openroad -no_init -no_splash -exit "$root/tests/own/break_physical.tcl" > "$2.log" 2>&1 ||
    fail "could not write $2, see $2.log"
}

[ -f "$database" ] || fail "no database $database"

# REFERENCE
report "$database" "$work/reference.log"
grep "PASS\|FAIL" "$work/reference.log"
grep -q "^SLVT share .* PASS" "$work/reference.log" || fail "the reference database does not pass the SLVT share"

# SLVT
break_copy slvt "$work/slvt.odb"
report "$work/slvt.odb" "$work/slvt.log" && fail "the SLVT-heavy copy passes"
grep "^SLVT share" "$work/slvt.log"
grep -q "^SLVT share .* FAIL" "$work/slvt.log" || fail "the SLVT-heavy copy does not fail on its share"

# CLOCK TREE
# With a tree one register is made late. Without one, the report is run as
# for sign-off, where a tree is required.
if grep -q "^clock tree: none" "$work/reference.log"; then
  NRUTX_REQUIRE_TREE=1 report "$database" "$work/tree.log" && fail "a database without a tree passes for sign-off"
  grep "^clock tree" "$work/tree.log"
  grep -q "^clock tree: none .* FAIL" "$work/tree.log" || fail "the missing tree is not reported"
else
  break_copy skew "$work/skew.odb"
  report "$work/skew.odb" "$work/skew.log" && fail "the copy with a late register passes"
  grep "clk_core skew" "$work/skew.log"
  grep -q "FULL slow: clk_core skew .* FAIL" "$work/skew.log" || fail "the late register does not fail the skew"

  break_copy sram "$work/sram.odb"
  report "$work/sram.odb" "$work/sram.log" && fail "the copy with a late SRAM passes"
  grep "SRAM clock pins" "$work/sram.log"
  grep -q "FULL slow: SRAM clock pins .* FAIL" "$work/sram.log" || fail "the late SRAM is not reported outside the registers' span"

  # A tree that already misses the skew must at least show the late register.
  before=$(sed -n 's/^FULL slow: clk_core skew \([0-9.]*\) ps.*/\1/p' "$work/reference.log")
  after=$(sed -n 's/^FULL slow: clk_core skew \([0-9.]*\) ps.*/\1/p' "$work/skew.log")
  [ -n "$before" ] && [ -n "$after" ] || fail "no FULL slow skew in the reports"
  if grep -q "FULL slow: clk_core skew .* FAIL" "$work/reference.log"; then
    python3 -c "import sys; sys.exit(float('$after') < float('$before') + 50.0)" ||
      fail "the skew moves from $before to $after ps only"
  fi
fi
echo "test_report_physical: PASS (the doctored databases fail the report)"
