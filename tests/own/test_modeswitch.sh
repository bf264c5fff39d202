#!/bin/bash
# Usage: tests/own/test_modeswitch.sh [DATABASE]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
database=${1:-$root/build/flow/results/asap7/nrutx/base/6_final.odb}
work=$root/build/own/bad/modeswitch
rm -rf "$work"
mkdir -p "$work"
status=0

fail() {
  echo "test_modeswitch: FAIL: $*"
  exit 1
}

# COMBINATIONAL SWITCH
# The switch follows mode_eco at once instead of through the falling-edge
# enables, so a switch cuts a clk_core phase short.
cp -r "$root/rtl" "$work/rtl"
sed -i -e '/clock_mux_cell u_switch (/,/);/{s/\.enable0 *(pll_enable)/.enable0 (~mode_eco)/;s/\.enable1 *(sr_enable)/.enable1 (mode_eco)/}' \
  "$work/rtl/clocks.v"
[ $(grep -c "\.enable[01] (~\?mode_eco)" "$work/rtl/clocks.v") = 2 ] || fail "the patch did not apply to rtl/clocks.v"

"$root/scripts/check_modeswitch" --rtl "$work/rtl" --build "$work/rtl_build" > "$work/rtl.log" 2>&1
code=$?
cat "$work/rtl.log"
if [ $code = 0 ] || ! grep -q "clk_core at the test bypass output, shortest .* FAIL" "$work/rtl.log"; then
  echo "test_modeswitch: the glitching RTL switch was not caught"
  status=1
fi

# LATE ENABLE
# The clk_pll enable flop of the database's clock unit is given a 700 ps
# clock-to-output in its SDF, so its enable changes inside a clk_pll high
# phase and clk_core keeps only the rest of that phase.
[ -f "$database" ] || fail "no database $database"
NRUTX_DB=$database NRUTX_NETLIST_OUT=$work/nrutx.v NRUTX_SDF_OUT=$work/nrutx.sdf NRUTX_SPEF="" \
  timeout 1800 openroad -threads 1 -no_init -no_splash -exit "$root/scripts/write_delays.tcl" > "$work/delays.log" 2>&1 ||
  fail "openroad could not write the delays, see $work/delays.log"
python3 - "$work/nrutx.sdf" "$work/late_enable.sdf" << 'EOF' || fail "the SDF patch did not apply"
import re
import sys

text = open(sys.argv[1]).read()
cell = r"(\(INSTANCE u_clocks\\\.pll_enable\\\$\S*\)\s*\(DELAY\s*\(ABSOLUTE\s*\(IOPATH CLK QN )[^\n]*\)"
text, count = re.subn(cell, r"\1(700.0::700.0) (700.0::700.0))", text)
if count != 1:
    sys.exit(1)
open(sys.argv[2], "w").write(text)
EOF

"$root/scripts/check_modeswitch" --netlist "$work/nrutx.v" --sdf "$work/late_enable.sdf" --build "$work/late_build" \
  > "$work/late.log" 2>&1
code=$?
cat "$work/late.log"
short=$(sed -n 's/^.*clk_core at the test bypass output, shortest high phase \([0-9]*\) ps .* over \([1-9][0-9]*\) phases .* FAIL$/\1/p' \
  "$work/late.log" | head -1)
if [ $code = 0 ] || [ -z "$short" ] || [ "$short" -ge 450 ]; then
  echo "test_modeswitch: the late enable was not caught"
  status=1
fi

[ $status = 0 ] || fail "a broken clock switch passes"
echo "test_modeswitch: PASS (the glitching RTL switch and the late enable fail the check)"
