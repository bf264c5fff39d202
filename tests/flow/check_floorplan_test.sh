#!/bin/bash
root=$(cd "$(dirname "$0")/../.." && pwd)
database=${NRUTX_CHECK_DB:-$root/build/flow/results/asap7/nrutx/base/3_place.odb}
work=${NRUTX_WORK:-$root/build/flow}/check_test
mkdir -p "$work"
passed=0
failed=0

result() {
  if [ "$1" = ok ]; then
    passed=$((passed + 1))
    echo "ok   $2"
  else
    failed=$((failed + 1))
    echo "FAIL $2"
  fi
}

run_check() {
  NRUTX_CHECK_DB=$1 openroad -no_init -exit "$root/scripts/check_floorplan.tcl" > "$2" 2>&1
}

if [ ! -f "$database" ]; then
  echo "FAIL $database is missing; run the flow through placement first"
  echo "0 passed, 1 failed"
  exit 1
fi

# The good database must pass every rule, the chain ends included.
run_check "$database" "$work/good.log"
if [ $? -eq 0 ] && grep -q "^ok   scan_ends:" "$work/good.log"; then
  result ok "placed database passes"
else
  result fail "placed database fails, see $work/good.log"
fi

if ! NRUTX_CHECK_DB=$database NRUTX_BROKEN_DIR=$work openroad -no_init -exit \
    "$root/tests/flow/break_floorplan.tcl" > "$work/break.log" 2>&1; then
  result fail "broken copies were not written, see $work/break.log"
else
  for case in "rotated_macro:FAIL macro_orientation" "moved_pin:FAIL pins: pusch_data[0]" \
      "chain_end_dfe:FAIL scan_ends: chain 7 ends on" "spare_in_notch:FAIL spare_notch: spare_00_inv_0 at" \
      "spare_in_halo:FAIL spare_halo: spare_00_inv_0 at" "spare_over_macro:FAIL spare_macro: spare_00_inv_0 at"; do
    name=${case%%:*}
    expected=${case#*:}
    run_check "$work/$name.odb" "$work/$name.log"
    status=$?
    if [ $status -ne 0 ] && grep -qF "$expected" "$work/$name.log"; then
      result ok "$name is caught ($expected)"
    else
      result fail "$name is not caught (exit $status), see $work/$name.log"
    fi
  done
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
