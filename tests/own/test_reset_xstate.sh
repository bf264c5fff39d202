#!/bin/bash
# Usage: tests/own/test_reset_xstate.sh [NETLIST]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:-$root/build/flow/results/asap7/nrutx/base/6_final.v}
work=$root/build/own/bad/reset_xstate
rm -rf "$work"
mkdir -p "$work"
status=0

fail() {
  echo "test_reset_xstate: FAIL: $*"
  exit 1
}

# REGISTER WITHOUT RESET
cp -r "$root/rtl" "$work/rtl"
sed -i '/^ *b_pending *<= 1.b0;$/d' "$work/rtl/regs.v"
! cmp -s "$root/rtl/regs.v" "$work/rtl/regs.v" || fail "the patch did not apply to rtl/regs.v"

"$root/scripts/check_reset_xstate" --rtl "$work/rtl" --build "$work/rtl_build" > "$work/rtl.log" 2>&1
code=$?
cat "$work/rtl.log"
if [ $code = 0 ] || ! grep -q "outputs after reset FAIL" "$work/rtl.log"; then
  echo "test_reset_xstate: the RTL register without reset was not caught"
  status=1
fi

# FLOATING OUTPUT BUFFER
# The netlist passes as it is, and fails once the input of pusch_ready's
# output buffer is left unconnected.
[ -f "$netlist" ] || fail "no netlist $netlist"
"$root/scripts/check_reset_xstate" --netlist "$netlist" --build "$work/netlist_build" > "$work/netlist.log" 2>&1 ||
  { cat "$work/netlist.log"; fail "the netlist itself fails"; }
sed -E '/^ *[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+ [^ ]+ \(\.A\([^)]*\),$/{N;s/\.A\([^)]*\)(,\s*\.Y\(pusch_ready\))/.A(pusch_ready_floating)\1/}' \
  "$netlist" > "$work/floating.v"
[ $(grep -c "pusch_ready_floating" "$work/floating.v") = 1 ] || fail "the patch did not apply to the netlist"

"$root/scripts/check_reset_xstate" --netlist "$work/floating.v" --build "$work/floating_build" > "$work/floating.log" 2>&1
code=$?
cat "$work/floating.log"
if [ $code = 0 ] || ! grep -q "outputs after reset FAIL" "$work/floating.log" || ! grep -qE "pusch_ready [xz]" "$work/floating.log"; then
  echo "test_reset_xstate: the floating pusch_ready was not caught"
  status=1
fi

[ $status = 0 ] || fail "a design with an unknown output after reset passes"
echo "test_reset_xstate: PASS (the RTL register without reset and the floating output fail the check)"
