# SYNTHESIS WITH ONE FLIP-FLOP FOR EACH REGISTER
# The stock ORFS synthesis runs first and writes its netlist. The memory pass leaves a copy of the
# address register of each small array that the RTL reads with a registered index; in release
# 1.4 these were five flip-flops without an RTL name, copies of u_txctl.oldest, event_read[0..2]
# and sel_grant. Here they are merged into the named registers (flow/synth_flop_copies.tcl), the
# reports are written again and the netlist is written over the stock one.
source $::env(SCRIPTS_DIR)/synth.tcl
source [file join [file dirname [info script]] synth_flop_copies.tcl]

nrutx_merge_flop_copies $::env(DESIGN_NAME) $::env(REPORTS_DIR)/synth_flop_copies.txt \
  $::env(REPORTS_DIR)/synth_flop_copies.log

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
