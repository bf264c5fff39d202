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

# SPARE IN THE NOTCH, IN A HALO AND OVER A MACRO
# One spare inverter goes to each place in turn and back: near the die's northeast corner, its
# own width west of the candidate store macro above, and that macro's centre. Each place is
# rounded to whole sites and to pairs of rows from the spare's own, so that the spare keeps the
# orientation of its row and fails on nothing else there.
proc write_moved {inst x y file} {
  lassign [$inst getLocation] home_x home_y
  set site [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  set pair [expr {2 * [[$inst getMaster] getHeight]}]
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$home_x + $site * round(($x - $home_x) / double($site))}] \
    [expr {$home_y + $pair * round(($y - $home_y) / double($pair))}]
  $inst setPlacementStatus $status
  write_db $file
  $inst setPlacementStatus PLACED
  $inst setLocation $home_x $home_y
  $inst setPlacementStatus $status
}
set spare [$block findInst spare_00_inv_0]
if {$spare eq "NULL"} {
  error "no spare_00_inv_0 to move"
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set box [$macro getBBox]
write_moved $spare [expr {[$die xMax] - 10 * $dbu}] [expr {[$die yMax] - 10 * $dbu}] $out/spare_in_notch.odb
write_moved $spare [expr {[$box xMin] - 2 * [[$spare getMaster] getWidth]}] [expr {[$box yMin] + 5 * $dbu}] \
  $out/spare_in_halo.odb
write_moved $spare [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
  $out/spare_over_macro.odb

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
