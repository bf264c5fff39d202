source $::env(SCRIPTS_DIR)/load.tcl
source $::env(NRUTX_FLOW)/backend/report.tcl

# LOAD
set source $::env(NRUTX_ECO_SOURCE)
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source/6_final.odb
read_sdc $source/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS AS ROUTED
# The final report's extraction, read for each corner. Extracting here would drop the router's
# patches from the database, which the detailed route then finds as open nets (DRT-0206).
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source/6_final.spef
}
nrutx_report eco_input

proc nrutx_connections {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $terms]
}

proc nrutx_mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# SNAPSHOT
# Instances and net connections before the edits, to find what the repair touched.
remove_fillers
set instances_before [dict create]
foreach inst [$block getInsts] {
  dict set instances_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [nrutx_connections $net]
  }
}

# EDITS
# NRUTX_ECO_STEPS names the steps: rows, ports, clock_leaves, repair, shift_hold.
# Steps that add cells need the incremental global route for their new nets.
# clock_leaves is left out unless named: in r09 and r10 its new leaf buffers displaced enough
# cells that the router lost a scan enable pin's access (DRT-1231), and after the restart it
# stalled on 63 and 68 violations across the die.
set steps {rows ports repair shift_hold}
if {[info exists ::env(NRUTX_ECO_STEPS)]} {
  set steps $::env(NRUTX_ECO_STEPS)
}
set incremental [expr {[llength [lsearch -all -inline -not $steps rows]] > 0}]
if {$incremental} {
  global_route -start_incremental
}

# ROW ORIENTATION
# A cell moved by hand into another row keeps its old orientation, and its rails then miss the
# follow-pins. Each cell is turned to its row's orientation, or that orientation mirrored in x.
if {"rows" in $steps} {
  set row_orient [dict create]
  foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
  }
  set legal {R0 {R0 MY} MX {MX R180}}
  set turn {R0 MX MY R180 MX R0 R180 MY}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {![dict exists $row_orient [$box yMin]]} {
      continue
    }
    set orient [$inst getOrient]
    if {$orient ni [dict get $legal [dict get $row_orient [$box yMin]]]} {
      set status [$inst getPlacementStatus]
      $inst setPlacementStatus PLACED
      $inst setOrient [dict get $turn $orient]
      $inst setLocation [$box xMin] [$box yMin]
      $inst setPlacementStatus $status
      puts "nrutx eco: [$inst getName] turned from $orient to [$inst getOrient] for its row"
    }
  }
}

# PORT BUFFERS
# Every data port that switches gets a buffer between it and the logic, as sign-off asks. The
# scan stitch connects some scan ports straight to flops. Clock ports are left to the tree step.
if {"ports" in $steps} {
  set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set index 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] == 0} {
      continue
    }
    set buffered 1
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match TIE* $master]} {
        set buffered 1
        break
      }
      if {![regexp {^(BUF|INV|HB)} $master]} {
        set buffered 0
      }
    }
    if {$buffered} {
      continue
    }
    set buffer [odb::dbInst_create $block $buffer_master nrutx_eco_port_buffer_$index]
    set inner [odb::dbNet_create $block nrutx_eco_port_buffer_${index}_net]
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      $bterm disconnect
      $bterm connect $inner
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    puts "nrutx eco: [$bterm getName] buffered by [$buffer getName]"
    incr index
  }
}

# CLOCK LEAVES
# In r08 the clk_cfg leaf clknet_leaf_3_clk_cfg spread 41 sinks over 21 x 57 um, and 7 of them
# took 70 ps of clock slew at TT against 60. A leaf with a sink over 60 ps at the slow corner is
# split: its sinks over 55 ps move to a second leaf buffer at their centre, driven like the first.
if {"clock_leaves" in $steps} {
  set leaf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
  set slow_sinks [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > 55.0} {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      dict lappend slow_sinks [[$iterm getNet] getName] [list $iterm $slew]
    }
  }
  set splits 0
  dict for {name sinks} $slow_sinks {
    set worst [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 1}]]
    set net [$block findNet $name]
    set driver [[$net getFirstOutput] getInst]
    if {$worst <= 60.0 || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
      lassign [[[lindex $sink 0] getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set buffer [odb::dbInst_create $block $leaf_master nrutx_clock_leaf_$splits]
    set output [odb::dbNet_create $block nrutx_clock_leaf_${splits}_output]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $output
    foreach sink $sinks {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
    $buffer setPlacementStatus PLACED
    puts [format "nrutx eco: %s split, %d sinks to %s (worst %.1f ps at the slow corner)" \
      $name [llength $sinks] [$buffer getName] $worst]
    incr splits
  }
}

if {"repair" in $steps} {
  repair_design_helper
  repair_timing_helper -setup

  # HOLD AT THE LOADS
  # repair_timing -hold puts its buffers at the driver, which cuts the far loads off a routed net
  # whose parasitics this session still reads from the SPEF as they were. In r19 a hold buffer took
  # 38 um of wire off a transposer flop's output, its other branch into bank a1's write data came
  # 11 ps faster than this session saw, and sign-off's hold failed there by 3.4 ps at FF. Each
  # endpoint under the margin at the fast corner therefore gets a delay cell at its own pin, which
  # leaves every other load of the net as it was, unless its setup slack at SS cannot take it.
  set margin $::env(HOLD_SLACK_MARGIN)
  set pads {BUFx2_ASAP7_75t_R 12.0 HB4xp67_ASAP7_75t_R 36.0}
  set padded 0
  for {set round 0} {$round < 3} {incr round} {
    set short {}
    foreach end [sta::find_timing_paths -path_delay min -scenes [sta::find_scene fast] \
                   -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
      set pin [$end pin]
      set name [sta::get_full_name $pin]
      if {[$end slack] * 1e12 < $margin && [string first / $name] > 0} {
        lappend short $name [expr {$margin - [$end slack] * 1e12}]
      }
    }
    if {$short eq {}} {
      break
    }
    foreach {name need} $short {
      set cell [lindex $pads end-1]
      foreach {master reach} $pads {
        if {$need <= $reach} {
          set cell $master
          break
        }
      }
      set setup [get_property [get_pins $name] slack_max]
      if {$setup ne "" && $setup < 150.0} {
        puts [format "nrutx eco: %s short of hold by %.1f ps, left with %.0f ps of setup" $name $need $setup]
        continue
      }
      set iterm [sta::sta_to_db_pin [get_pins $name]]
      set box [$iterm getBBox]
      insert_buffer -buffer_cell [lindex [get_lib_cells $cell] 0] -load_pins [get_pins $name] \
        -buffer_name nrutx_eco_hold_$padded -net_name nrutx_eco_hold_${padded}_output
      set buffer [[[$iterm getNet] getFirstOutput] getInst]
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
      incr padded
    }
  }
  puts "nrutx eco: $padded delay cells at hold endpoints"
}

# SHIFT HOLD
# In SHIFT the core and DFE trees both run on clk_scan. The tree step matches their means, but
# their spreads overlap, and r07 missed hold by up to 33 ps from the core side's Gray pointers into
# the DFE side's synchronizers. A repair_timing under the SHIFT constraints took 1,071 buffers
# for its margin and cost FULL 444 ps of setup, so delay buffers go only ahead of the
# synchronizers' first stages, whose paths are crossings without a hold relation in FULL and ECO.
# The SHIFT constraints are read over the flow's, whose leftover exceptions make this session's
# other SHIFT figures unreliable, so only these pins are judged here. The stage still writes
# the flow's SDC.
if {"shift_hold" in $steps} {
  source $::env(NRUTX_ROOT)/constraints/nrutx_shift.sdc
  set_propagated_clock [all_clocks]
  set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  # The DFE side's registers take the FIFO words from clk_core registers, a crossing that the flow
  # bounds without a hold relation, while SHIFT times it on clk_scan. In r15 one of them missed
  # SHIFT hold at SS by 0.7 ps, so they are judged here too.
  set first_stages {}
  foreach inst [$block getInsts] {
    if {([string match *stage0* [$inst getName]] || [string match u_txfifo.u_dfeout.* [$inst getName]])
        && [$inst findITerm D] ne "NULL"} {
      lappend first_stages $inst
    }
  }
  set added 0
  for {set round 0} {$round < 12} {incr round} {
    set short {}
    foreach inst $first_stages {
      set slack [get_property [get_pins [$inst getName]/D] slack_min]
      if {$slack ne "INF" && $slack < 10.0} {
        lappend short $inst
      }
    }
    if {$short eq {}} {
      break
    }
    foreach inst $short {
      set pin [$inst findITerm D]
      set input [$pin getNet]
      set buffer [odb::dbInst_create $block $delay_master nrutx_shift_hold_$added]
      set output [odb::dbNet_create $block nrutx_shift_hold_${added}_output]
      $pin disconnect
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $output
      $pin connect $output
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      incr added
    }
  }
  foreach inst $first_stages {
    set slack [get_property [get_pins [$inst getName]/D] slack_min]
    if {$slack ne "INF" && $slack < 10.0} {
      puts [format "nrutx eco: SHIFT hold at %s/D still %.1f ps" [$inst getName] $slack]
    }
  }
  puts "nrutx eco: $added delay buffers ahead of synchronizer first stages and DFE side registers for SHIFT hold"
}

detailed_placement
check_placement -verbose

# TOUCHED NETS
# A net is rerouted when an instance on it is new, resized or moved, or when its pins changed.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $instances_before $name] && [dict get $instances_before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [nrutx_connections $net]} {
    dict set touched $name 1
  }
}

# Nets with a violation left by the router are routed again too.
set report $::env(NRUTX_ECO_DRC)
set channel [open $report]
foreach line [split [read $channel] \n] {
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    foreach form [list $name [string map {\\ {}} $name]] {
      set net [$block findNet $form]
      if {$net ne "NULL"} {
        dict set touched [$net getName] 1
        break
      }
    }
  }
}
close $channel

set destroyed 0
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "nrutx eco: [dict size $touched] nets touched, $destroyed wires removed"
if {$incremental} {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
}

# DETAILED ROUTE
# On a routed database the router can stop with DRT-1231, a pin without access point, on a net
# that was not touched. That net's wire is removed too and the route runs again.
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
  if {$pins eq {} || $attempt == 5} {
    error "nrutx eco: detailed route failed: $message"
  }
  foreach {match pin} $pins {
    set split [string last / $pin]
    set name [string range $pin 0 [expr {$split - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "nrutx eco: [$net getName] routed again, its pin $pin had no access point"
  }
}

# After a restart the router can stall on violations (63 in r09's first ECO run). The nets that
# its report names are routed again, twice at most.
for {set round 1} {$round <= 2 && [detailed_route_num_drvs] > 0} {incr round} {
  set channel [open $::env(REPORTS_DIR)/6_0_eco_drc.rpt]
  set text [read $channel]
  close $channel
  set rerouted 0
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
  puts "nrutx eco: [detailed_route_num_drvs] violations, $rerouted of their nets routed again"
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1 -droute_end_iter 10
}
puts "nrutx eco: [detailed_route_num_drvs] violations left by the router"
puts "nrutx eco: [check_antennas] antenna violations"

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $source/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
