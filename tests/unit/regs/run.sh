#!/bin/sh
# Runs the regs unit test on Icarus and on Verilator.
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD_DIR:-$root/build/unit/regs}
mkdir -p "$out"
sources="$root/rtl/sync_cell.v $root/rtl/reset_sync.v $root/rtl/clock_gate_cell.v $root/rtl/clock_mux_cell.v $root/rtl/clocks.v $root/rtl/regs.v $root/tb/models/asap7_cells.v $here/regs_tb.sv"
status=0

iverilog -g2012 -o "$out/regs_tb.vvp" -s regs_tb $sources
vvp -n "$out/regs_tb.vvp" > "$out/icarus.log"
cat "$out/icarus.log"
{ grep -qx PASS "$out/icarus.log" && ! grep -q "^FAIL" "$out/icarus.log"; } || status=1

verilator --binary --timing -j 1 -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style --top-module regs_tb -Mdir "$out/verilator" $sources > "$out/verilator_build.log" 2>&1 || { cat "$out/verilator_build.log"; exit 1; }
"$out/verilator/Vregs_tb" > "$out/verilator.log"
cat "$out/verilator.log"
{ grep -qx PASS "$out/verilator.log" && ! grep -q "^FAIL" "$out/verilator.log"; } || status=1

exit $status
