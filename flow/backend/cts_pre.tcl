# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, and the trunk runs on M5 and above.
set_wire_rc -clock -layer M5

# CLOCK SWITCH AT THE PINS
# The placer pulls the switch towards the clk_pll synchronizer flops, 50 um from the pins, which
# puts that wire twice into the insertion delay. It goes back beside the test bypass, and the
# tree step legalizes it.
set block [ord::get_db_block]
set bypass [$block findInst u_clocks.u_test_bypass.u_cell]
set switch [$block findInst u_clocks.u_switch.u_cell]
set dbu [$block getDbUnitsPerMicron]
lassign [$bypass getLocation] x y
set x [expr {$x - [[$switch getMaster] getWidth]}]
$switch setOrient [$bypass getOrient]
$switch setLocation $x $y
puts [format "nrutx cts: clock switch moved to %.3f %.3f um" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]

# The switch and both test muxes sit ahead of every sink. In SLVT they take about half the
# delay of the RVT cells in the wrappers, which the insertion budget of 350 ps needs.
foreach name {u_clocks.u_switch.u_cell u_clocks.u_test_bypass.u_cell u_clocks.u_dfe_test_mux.u_cell} {
  [$block findInst $name] swapMaster [[ord::get_db] findMaster AO22x2_ASAP7_75t_SL]
}

# The tree builder moves the driver of each clock net it builds to the middle of its sinks,
# which would take the test bypass away from the pins and the clk_cfg gate away from the AXI
# registers. Fixed cells stay where they are.
foreach name {u_clocks.u_switch.u_cell u_clocks.u_test_bypass.u_cell u_clocks.u_dfe_test_mux.u_cell
              u_clocks.u_cfg_gate.u_cell} {
  [$block findInst $name] setPlacementStatus FIRM
}

# CLOCK PIN BUFFERS
# The clk_pll and clk_sr synchronizer flops hang on the pins beside the switch, and clk_scan meets
# both test muxes straight from its pin. Each gets a buffer at the pin, the flops for a tree of
# their own and clk_scan for a port buffer, while the switch keeps its input on the pin. In r08
# clk_sr still drove its flops from the pin, which slowed its edge at the switch to 44 ps and put
# ECO's insertion 14 ps above FULL's, at 355 ps against 350.
foreach {port keep} {clk_pll u_clocks.u_switch.u_cell clk_sr u_clocks.u_switch.u_cell clk_scan {}} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] nrutx_${port}_buffer]
  set inner [odb::dbNet_create $block nrutx_${port}_buffer_output]
  $inner setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getName] ne $keep} {
      $iterm disconnect
      $iterm connect $inner
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [expr {[$box yMax] + $dbu}]
  $buffer setPlacementStatus PLACED

  # In r06 the clk_pll synchronizer flops sat 50 um from their pin buffer, and its wire gave
  # them 71 ps of clock slew at TT against 60. The synchronizer flops move beside their buffer,
  # where the tree step legalizes them.
  if {$port eq "clk_scan"} {
    continue
  }
  set row 0
  foreach iterm [$inner getITerms] {
    set sink [$iterm getInst]
    if {$sink eq $buffer} {
      continue
    }
    $sink setLocation [$box xMin] [expr {[$box yMax] + (2 + $row) * [[$buffer getMaster] getHeight]}]
    puts "nrutx cts: [$sink getName] moved beside nrutx_${port}_buffer"
    incr row
  }
}

# SRAM CLOCK PINS
# The tree builder puts macros on a tree of their own, clocked well ahead of the registers.
# Their clock pins come off the net here and are hung on the register tree in cts_post.tcl.
set ::nrutx_sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "SRAM [$inst getName] has no clock net"
  }
  lappend ::nrutx_sram_clocks [$inst getName]
  $pin disconnect
}
puts "nrutx cts: [llength $::nrutx_sram_clocks] SRAM clock pins taken off the tree"
