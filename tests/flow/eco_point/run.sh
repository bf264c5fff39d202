#!/bin/sh
# The insertion net search on a small netlist: the good mapping is proved at the NOR2 output, and a
# wrong mapping must fail.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$root/build/tests/eco_point
rm -rf "$work"
mkdir -p "$work"

python3 "$root/eco/eco_point.py" "$here/routed.v" "$here/patched.v" "$here/good.txt" --out "$work/good.tcl" \
  > "$work/good.log" 2>&1
if [ $? -ne 0 ] || ! grep -q "insertion net both, driven by g1/Y" "$work/good.log"; then
  cat "$work/good.log"
  echo "test_eco_point: FAIL: the good mapping was not proved at the NOR2 output"
  exit 1
fi

python3 "$root/eco/eco_point.py" "$here/routed.v" "$here/patched.v" "$here/wrong.txt" --out "$work/wrong.tcl" \
  > "$work/wrong.log" 2>&1
if [ $? -eq 0 ] || ! grep -q "no net of the changed registers' cones takes the mapped function" "$work/wrong.log"; then
  cat "$work/wrong.log"
  echo "test_eco_point: FAIL: the wrong mapping was not refused"
  exit 1
fi
echo "test_eco_point: PASS (good mapping proved at both, wrong mapping refused)"
