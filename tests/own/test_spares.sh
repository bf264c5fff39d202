#!/bin/bash
# Usage: tests/own/test_spares.sh [DATABASE]
# scripts/report_spares.tcl must pass on the database and fail on a missing database, one without
# spares, and on copies that each break one rule: an xnor2 removed, an input on another cluster's
# tie, a loaded output, pins on a clock and a scan net, spares moved, dont_touch cleared, a supply
# pin on the wrong net, and two clusters in three removed.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
database=${1:-$root/build/flow/results/asap7/nrutx/eco/6_final.odb}
work=${OWN_DIR:-$root/build/own}/bad/spares
rm -rf "$work"
mkdir -p "$work"

fail() {
  echo "test_spares: FAIL: $*"
  exit 1
}

report() {
  NRUTX_DB=$1 timeout 900 openroad -threads 2 -no_init -no_splash -exit "$root/scripts/report_spares.tcl" > "$2" 2>&1
}

break_copy() {
  env NRUTX_DB="$database" NRUTX_BREAK=$1 NRUTX_BROKEN_DB="$work/$1.odb" "${@:2}" timeout 900 \
    openroad -threads 2 -no_init -no_splash -exit "$root/tests/own/break_spares.tcl" > "$work/$1_break.log" 2>&1 ||
    fail "could not write $work/$1.odb, see $work/$1_break.log"
  grep "^break_spares:" "$work/$1_break.log"
}

# The report line that matches the pattern, with the offenders listed under it
show() {
  awk -v pattern="$1" '$0 ~ pattern {shown = 1; print; next} shown && /^  / {print; next} {shown = 0}' "$2"
}

# Runs the report on a broken copy, which must fail on the line that matches the pattern.
expect_fail() {
  local name=$1 pattern=$2
  report "$work/$name.odb" "$work/$name.log" && fail "the $name copy passes"
  grep -q "$pattern.* FAIL" "$work/$name.log" || { cat "$work/$name.log"; fail "the $name copy does not fail on '$pattern'"; }
  show "$pattern" "$work/$name.log"
}

[ -f "$database" ] || fail "no database $database"

# REFERENCE
report "$database" "$work/reference.log" || { cat "$work/reference.log"; fail "the database does not pass"; }
grep "PASS\|FAIL" "$work/reference.log"
near=$(awk '$1 == "xnor2" {print $5}' "$work/reference.log")
before=$(awk '$1 == "xnor2" {print $4}' "$work/reference.log")
[ -n "$near" ] && [ -n "$before" ] || fail "no xnor2 distance in the reference report"

# MISSING DATABASE AND NO SPARES
report "$work/missing.odb" "$work/missing.log" && fail "a missing database passes"
grep -q "FAIL: set NRUTX_DB to a readable database" "$work/missing.log" || fail "the missing database is not named"
break_copy none
expect_fail none "no instance named spare_NN_<role>"

# XNOR2 REMOVED
# The xnor2 nearest the reference's farthest cell goes, so that cell must move farther away.
break_copy xnor2 NRUTX_NEAR="$near"
expect_fail xnor2 "^clusters"
show "^farthest placed" "$work/xnor2.log"
after=$(awk '$1 == "xnor2" {print $4}' "$work/xnor2.log")
[ -n "$after" ] || fail "no xnor2 distance in the report of the xnor2 copy"
awk -v before="$before" -v after="$after" 'BEGIN {exit !(after > before)}' ||
  fail "the farthest cell from an xnor2 stays at $after um (reference $before um)"
echo "farthest cell from an xnor2: $before um in the reference, $after um without one"

# INPUT ON ANOTHER CLUSTER'S TIE
break_copy tie
expect_fail tie "^spare inputs on their own cluster's tie net"

# LOADED OUTPUT
break_copy load
expect_fail load "^spare gate and flop outputs without a load"

# CLOCK AND SCAN NETS
break_copy clock
expect_fail clock "^spare pins on clock nets"
grep -q "spare_04_dff/CLK: on clock net" "$work/clock.log" || fail "the clock net is not named"
grep -q "spare_04_nand2_1/B: on scan net" "$work/clock.log" || fail "the scan net is not named"

# PLACEMENT, DONT_TOUCH AND SUPPLY
break_copy moved
expect_fail moved "^spares FIRM"
grep -q "spare_06_and2 FIRM .* not on a row site" "$work/moved.log" || fail "the moved spare is not named"
grep -q "spare_07_and2 PLACED" "$work/moved.log" || fail "the spare that is not FIRM is not named"
break_copy touch
expect_fail touch "^spare gates and ties .* dont_touch"
break_copy supply
expect_fail supply "^spare VDD and VSS pins"

# SHARE
break_copy share
expect_fail share "^spare share"

echo "test_spares: PASS (the database passes; a missing database, one without spares and eight broken copies fail)"
