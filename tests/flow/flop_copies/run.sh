#!/bin/bash
# Test of flow/synth_flop_copies.tcl on a small design that gives the memory pass's copy of a
# registered read index (copies.v). The merge must leave one flip-flop for each register, under
# its RTL name, with the counts in the report; on two broken inputs it must stop synthesis:
#   nameless  the named index register loses its name, so the copy has no named twin
#   lone      a storage flip-flop loses its name and has no twin at all
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD_DIR:-$root/build/tests/flop_copies}
mkdir -p "$out"
lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
seq=$lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
libs="-liberty $seq -liberty $lib/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz -liberty $lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz"

run_case() {
  local case=$1 break_step=$2
  cat > "$out/$case.tcl" <<SCRIPT
yosys -import
foreach lib {$seq $lib/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz $lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz} {
  read_liberty -lib \$lib
}
read_verilog $here/copies.v
synth -flatten -top copies -noabc -nofsm -run :fine
synth -top copies -noabc -nofsm -run fine:
yosys rename -wire
opt -purge
dfflibmap -liberty $seq -dont_use DFFHQx4*
opt
abc $libs
opt_clean -purge
puts "flip-flops before: [tee -q -s result.string select -list t:DFF*]"
$break_step
source $root/flow/synth_flop_copies.tcl
nrutx_merge_flop_copies copies $out/$case.report $out/$case.merge.log
puts "flip-flops after: [tee -q -s result.string select -list t:DFF*]"
write_verilog -noattr $out/$case.v
SCRIPT
  yosys -q -c "$out/$case.tcl" > "$out/$case.log" 2>&1
}

status=0
if run_case good "" \
   && grep -qx 'merged copies: 1' "$out/good.report" \
   && grep -qx 'flip-flops before merge: 14' "$out/good.report" \
   && grep -qx 'flip-flops after merge: 13' "$out/good.report" \
   && grep -q '^merged into sel\$_SDFFE_PP0P_: ' "$out/good.report" \
   && grep -q 'DFFHQNx1_ASAP7_75t_R .sel\$_SDFFE_PP0P_ ' "$out/good.v" \
   && ! grep -Eq '^ *DFF[A-Za-z0-9_]+ _[0-9]+_ ' "$out/good.v"; then
  echo "PASS good: the copy of sel is merged into it, 14 -> 13 flip-flops, every flip-flop named"
else
  echo "FAIL good: see $out/good.log and $out/good.report"; status=1
fi

if ! run_case nameless 'yosys rename -hide {copies/sel$_SDFFE_PP0P_}' \
   && grep -q 'have equal D and clock and no RTL name' "$out/nameless.log"; then
  echo "PASS nameless: synthesis stops, the copy has no named twin"
else
  echo "FAIL nameless: the merge did not stop on a copy without a named twin ($out/nameless.log)"; status=1
fi

if ! run_case lone 'yosys rename -hide {copies/store[0][0]$_DFFE_PP_}' \
   && grep -q 'flip-flops have no RTL name, 1 of them have a named twin' "$out/lone.log"; then
  echo "PASS lone: synthesis stops, a flip-flop without a name has no twin"
else
  echo "FAIL lone: the merge did not stop on a flip-flop without a name or twin ($out/lone.log)"; status=1
fi
exit $status
