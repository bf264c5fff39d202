set root [file normalize [file join [file dirname [info script]] ../..]]
set lib_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7/lib/NLDM
suppress_message STA 1212
foreach library [lsearch -all -inline -not [glob $lib_dir/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_*.lib*] *FAKE*] {
  read_liberty $library
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x32.lib
read_db $::env(NRUTX_CHECK_DB)
set ::env(NRUTX_ROOT) $root
read_sdc $root/constraints/nrutx_flow.sdc
set block [ord::get_db_block]
set out $::env(NRUTX_BROKEN_DIR)

# ROTATED MACRO
set macro ""
foreach inst [$block getInsts] {
  if {[string match *u_candstore.u_slot1_hi.u_macro [$inst getName]]} {
    set macro $inst
  }
}
if {$macro eq ""} {
  error "no candidate store macro to rotate"
}
set orient [$macro getOrient]
set status [$macro getPlacementStatus]
$macro setPlacementStatus PLACED
$macro setOrient R90
$macro setPlacementStatus $status
write_db $out/rotated_macro.odb
$macro setPlacementStatus PLACED
$macro setOrient $orient
$macro setPlacementStatus $status

# CHAIN 7 ENDING ON A CLK_DFE FLOP
# The buffer of scan_out[7] takes its input from the first clk_dfe scan flop instead of the chain.
set flop ""
foreach cell [all_registers -clock clk_dfe -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {$flop eq "" && [string match SDFH* [[$inst getMaster] getName]] && ![string match *stage0* [$inst getName]]} {
    set flop $inst
  }
}
set driver [[[$block findBTerm {scan_out[7]}] getNet] getFirstOutput]
if {$flop eq "" || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
  error "no clk_dfe scan flop, or no buffer on scan_out\[7\]"
}
set input [[$driver getInst] findITerm A]
set chain_end [$input getNet]
$input disconnect
$input connect [[$flop findITerm QN] getNet]
puts "chain 7 now ends on [$flop getName]"
write_db $out/chain_end_dfe.odb
$input disconnect
$input connect $chain_end

# PUSCH PIN ON THE EAST EDGE
set die [$block getDieArea]
set bpin [lindex [[$block findBTerm {pusch_data[0]}] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set height [$box getDY]
set width [$box getDX]
odb::dbBox_destroy $box
set y [expr {[$die yMin] + [$die dy] / 4}]
odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] $y [$die xMax] [expr {$y + $height}]
write_db $out/moved_pin.odb
