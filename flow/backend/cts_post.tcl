source $::env(NRUTX_FLOW)/backend/report.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Root cell of a clock net: the first driver above it that is not a tree buffer.
proc nrutx_clock_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc nrutx_mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# LONG LEAVES
# The tree builder clusters up to 40 sinks within 60 um, and the estimate runs every clock wire on
# M5, while a leaf is routed on M2 and M3. In r10 the one leaf whose registers missed the clock
# slew limit (clknet_leaf_3_clk_cfg, 73.5 ps against 60 at TT once routed) spread its 40 sinks
# over 21 x 57 um, 78.9 um of half perimeter; the next, at 55.3 ps, over 53.5 um; every leaf
# under 50 um stayed at 52.3 ps or less. Each leaf over 50 um is cut in two along its longer
# side, the far half on a new leaf buffer driven like the first, and each buffer goes to the
# middle of its half, where the detailed placement below legalizes it.
set leaf_limit 50.0
set leaf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set leaf_splits 0
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks] < 8} {
    continue
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {$width + $height <= $leaf_limit} {
    continue
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sinks] / 2}]
  set near [lrange $sinks 0 [expr {$half - 1}]]
  set far [lrange $sinks $half end]

  set leaf [$driver getInst]
  set buffer [odb::dbInst_create $block $leaf_master nrutx_clock_leaf_$leaf_splits]
  set output [odb::dbNet_create $block nrutx_clock_leaf_${leaf_splits}_output]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $output
  foreach sink $far {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $output
  }
  foreach {inst group} [list $leaf $near $buffer $far] {
    set cx [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]]] / [llength $group])}]
    set cy [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]]] / [llength $group])}]
    $inst setPlacementStatus PLACED
    $inst setLocation $cx $cy
  }
  puts [format "nrutx cts: %s spread over %.1f x %.1f um, %d sinks moved to nrutx_clock_leaf_%d" \
    [$net getName] $width $height [llength $far] $leaf_splits]
  incr leaf_splits
}
puts "nrutx cts: $leaf_splits long leaves split"

# ARRIVALS ON THE BARE TREE
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set core_pins [all_registers -clock clk_core -clock_pins]
set cfg_pins [all_registers -clock clk_cfg -clock_pins]
set gate_pin u_clocks.u_cfg_gate.u_cell/CLK
set cfg_delay [expr {[nrutx_mean_arrival $cfg_pins] - [get_property [get_pins $gate_pin] arrival_max_rise]}]

# CLK_CFG GATE
# The tree builder hangs the gate on the root as a macro of its own, with a long wire that slows
# the whole tree, and clk_cfg then arrives well ahead of clk_core. The gate is taken off, and its
# buffers with it.
set gate [$block findInst u_clocks.u_cfg_gate.u_cell]
set gate_clock [$gate findITerm CLK]
set net [$gate_clock getNet]
$gate_clock disconnect
while {[llength [$net getITerms]] == 1} {
  set inst [[$net getFirstOutput] getInst]
  if {![string match clkbuf* [$inst getName]]} {
    break
  }
  set input [[$inst findITerm A] getNet]
  puts "nrutx cts: [$inst getName] removed, it drove nothing"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  set net $input
}

estimate_parasitics -placement
set core_mean [nrutx_mean_arrival $core_pins]
set target [expr {$core_mean - $cfg_delay}]
puts [format "nrutx cts: clk_core registers at %.1f ps on average, clk_cfg registers %.1f ps after the gate input" \
  $core_mean $cfg_delay]

# It goes back on a buffer of its own, driven from the tree net whose arrival, plus about 40 ps
# for the buffer and 0.15 ps/um of wire, lets its registers match clk_core's mean. Each um counts
# like 0.3 ps of error, so nearby nets win ties.
set tree {}
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]
      && [nrutx_clock_root [[$inst findITerm A] getNet]] eq "u_clocks.u_test_bypass.u_cell"} {
    lappend tree [list $inst [get_property [get_pins [$inst getName]/Y] arrival_max_rise]]
  }
}
lassign [$gate getLocation] x y
set best_cost 1e30
foreach candidate $tree {
  lassign $candidate inst arrival
  lassign [$inst getLocation] cx cy
  set distance [expr {(abs($cx - $x) + abs($cy - $y)) / double($dbu)}]
  set cost [expr {abs($arrival + 40.0 + 0.15 * $distance - $target) + 0.3 * $distance}]
  if {$cost < $best_cost} {
    set best_cost $cost
    set best $candidate
  }
}
lassign $best source arrival
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL] nrutx_cfg_gate_clock]
set net [odb::dbNet_create $block nrutx_cfg_gate_clock_output]
$net setSigType CLOCK
[$buffer findITerm A] connect [[$source findITerm Y] getNet]
[$buffer findITerm Y] connect $net
$gate_clock connect $net

# The buffer stands at the tree net's driver, so the long wire to the gate is its own load.
$buffer setLocation {*}[$source getLocation]
$buffer setPlacementStatus PLACED
puts [format "nrutx cts: clk_cfg gate on %s (arrival %.1f ps), target %.1f ps" [$source getName] $arrival $target]

# SRAM CLOCK PINS
# The fakeram views ask 50 ps of hold on every input, so each SRAM is clocked early in the span
# of the registers' arrivals, at the tenth percentile. Each gets a buffer of its own beside its
# clock pin, driven from the input net of one of the eight leaf buffers nearest the pin, so that
# the SRAM clock comes from the level of the tree that clocks its neighbours. Hung one buffer
# after a leaf, as in release 1.3, eleven SRAMs arrived after every register. With the buffer
# beside the leaf buffer instead (run r18), the four SRAMs 44 to 57 um from any leaf buffer came
# 13 ps after the last register once routed, because their wire then ran into the clock pin's
# 25 fF; beside the pin, the long wire loads only the buffer's input. Joined to a leaf net
# directly, an SRAM's 25 fF and stub slowed that leaf's registers by 40 ps.
estimate_parasitics -placement
set core_sorted [lsort -real [lmap pin $core_pins {get_property $pin arrival_max_rise}]]
set sram_target [lindex $core_sorted [expr {[llength $core_sorted] / 10}]]
puts [format "nrutx cts: clk_core registers %.1f to %.1f ps, SRAM clock target %.1f ps" \
  [lindex $core_sorted 0] [lindex $core_sorted end] $sram_target]
set leaves {}
foreach candidate $tree {
  if {[string match clkbuf_leaf_* [[lindex $candidate 0] getName]]} {
    lappend leaves [lindex $candidate 0]
  }
}
foreach inst [$block getInsts] {
  if {[string match nrutx_clock_leaf_* [$inst getName]]
      && [nrutx_clock_root [[$inst findITerm A] getNet]] eq "u_clocks.u_test_bypass.u_cell"} {
    lappend leaves $inst
  }
}
set index 0
foreach name $::nrutx_sram_clocks {
  set sram [$block findInst $name]
  set pin [$sram findITerm clk]
  set pin_box [$pin getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL] nrutx_sram_clock_$index]
  set net [odb::dbNet_create $block nrutx_sram_clock_${index}_output]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net

  # Outside the macro. R0 macros have their pins on the west edge, MY macros on the east edge.
  set box [$sram getBBox]
  if {[$sram getOrient] eq "MY"} {
    set bx [expr {[$box xMax] + 2 * $dbu}]
  } else {
    set bx [expr {[$box xMin] - 2 * $dbu - [[$buffer getMaster] getWidth]}]
  }
  $buffer setLocation $bx $y
  $buffer setPlacementStatus PLACED

  set near {}
  foreach inst $leaves {
    lassign [$inst getLocation] cx cy
    lappend near [list [expr {abs($cx - $x) + abs($cy - $y)}] $inst]
  }
  set best ""
  set best_error 1e30
  foreach item [lrange [lsort -integer -index 0 $near] 0 7] {
    lassign $item distance inst
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect [[$inst findITerm A] getNet]
    estimate_parasitics -placement
    set arrival [get_property [get_pins $name/clk] arrival_max_rise]
    if {abs($arrival - $sram_target) < $best_error} {
      set best_error [expr {abs($arrival - $sram_target)}]
      set best [list $inst $distance $arrival]
    }
  }
  lassign $best source distance arrival
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [[$source findITerm A] getNet]
  puts [format "nrutx cts: %s on its own buffer, driven ahead of leaf buffer %s, %.1f um away, clock at %.1f ps" \
    $name [$source getName] [expr {$distance / double($dbu)}] $arrival]
  incr index
}

# ARRIVALS AFTER
estimate_parasitics -placement
set core_arrivals {}
foreach pin $core_pins {
  lappend core_arrivals [get_property $pin arrival_max_rise]
}
set core_arrivals [lsort -real $core_arrivals]
puts [format "nrutx cts: clk_core registers %.1f to %.1f ps, mean %.1f ps; clk_cfg registers mean %.1f ps" \
  [lindex $core_arrivals 0] [lindex $core_arrivals end] [nrutx_mean_arrival $core_pins] \
  [nrutx_mean_arrival $cfg_pins]]
foreach name $::nrutx_sram_clocks {
  puts [format "nrutx cts: %s clock at %.1f ps" $name [get_property [get_pins $name/clk] arrival_max_rise]]
}

# DFE BRANCH IN SHIFT
# In SHIFT both trees run on clk_scan: the core tree behind the test bypass and the small DFE
# tree behind its test mux, which arrived about 170 ps earlier in r06 and missed hold into the
# core side's synchronizers by 145 ps. A line of buffers ahead of the DFE mux's clk_scan input
# brings the DFE registers to the core registers' mean at the slow corner. FULL and ECO take
# the mux's other input, so the line is outside their clocks.
proc nrutx_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc nrutx_shift_gap {} {
  set bypass u_clocks.u_test_bypass.u_cell
  set dfe_mux u_clocks.u_dfe_test_mux.u_cell
  set core_tree [expr {[nrutx_mean_arrival [all_registers -clock clk_core -clock_pins]] - [nrutx_arrival $bypass/Y]}]
  set dfe_tree [expr {[nrutx_mean_arrival [all_registers -clock clk_dfe -clock_pins]] - [nrutx_arrival $dfe_mux/Y]}]
  set core [expr {[nrutx_arrival $bypass/B1] + [nrutx_arrival $bypass/Y] - [nrutx_arrival $bypass/A1] + $core_tree}]
  set dfe [expr {[nrutx_arrival $dfe_mux/B1] + [nrutx_arrival $dfe_mux/Y] - [nrutx_arrival $dfe_mux/A1] + $dfe_tree}]
  return [expr {$core - $dfe}]
}

set dfe_scan_input [[$block findInst u_clocks.u_dfe_test_mux.u_cell] findITerm B1]
lassign [[$dfe_scan_input getInst] getLocation] mux_x mux_y
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set gap [nrutx_shift_gap]
set step 0.0
set line_buffers 0
puts [format "nrutx cts: clk_scan reaches the DFE registers %.1f ps before the core registers" $gap]
while {$line_buffers < 40 && $gap > 0.5 * $step} {
  set buffer [odb::dbInst_create $block $delay_master nrutx_dfe_scan_delay_$line_buffers]
  set net [odb::dbNet_create $block nrutx_dfe_scan_delay_${line_buffers}_output]
  $net setSigType CLOCK
  set input [$dfe_scan_input getNet]
  $dfe_scan_input disconnect
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $dfe_scan_input connect $net
  $buffer setLocation [expr {$mux_x - ($line_buffers % 8 + 1) * [$delay_master getWidth]}] \
    [expr {$mux_y + ($line_buffers / 8 + 1) * [$delay_master getHeight]}]
  $buffer setPlacementStatus PLACED
  incr line_buffers
  estimate_parasitics -placement
  set previous $gap
  set gap [nrutx_shift_gap]
  set step [expr {$previous - $gap}]
}
puts [format "nrutx cts: %d buffers ahead of the DFE mux's clk_scan input, %.1f ps left between the trees" \
  $line_buffers $gap]

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, which only now exists.
set ::clock_tree_built 1
source $::env(NRUTX_SDC)
set_propagated_clock [all_clocks]

# FLOW EXCEPTIONS
# Two paths exist only because scan_en is left free in the flow. A chain passes from clk_cfg
# registers to clk_dfe registers through a lockup latch, which is bounded here like the
# clk_core crossings. scan_en reaches the DFE registers' scan enables across the clk_core to
# clk_dfe bound, which its input delay and fanout tree alone exceed. It changes only in SHIFT,
# where those registers run on clk_scan, so that path is not timed here.
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_dfe]
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks clk_dfe] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_dfe]
set_false_path -hold -from [get_clocks clk_dfe] -to [get_clocks clk_cfg]
set_false_path -from [get_ports scan_en] -to [get_clocks clk_dfe]

estimate_parasitics -placement
source $::env(NRUTX_FLOW)/backend/scan_order.tcl

estimate_parasitics -placement
nrutx_report cts_tree

# REPAIR
# Setup first with the flow's cell list. Hold then may also take the kit's delay cells (HB1 to HB4),
# which give several times a BUFx2's delay for its area, so that one cell does what a string of
# buffers did. They go back on the don't-use list at once, so that no later repair uses them as
# drivers.
repair_timing_helper -setup
set delay_cells [get_lib_cells HB*_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
nrutx_report cts
