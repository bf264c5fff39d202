source $::env(SCRIPTS_DIR)/load.tcl

# LOAD
set source $::env(NRUTX_ECO_BASE)
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source/6_final.odb
read_sdc $source/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(NRUTX_ECO_PATCH)

proc connections {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend terms [$bterm getName]
  }
  return [lsort $terms]
}

proc register_base {name} {
  regsub {\$_\w+_$} [string map {\\ {}} $name] {} base
  return $base
}

proc clean_name {text} {
  regsub -all {[^A-Za-z0-9_]+} $text _ name
  return [string trim $name _]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Unchanged cells are locked around legalization, so that only new cells move.
proc legalize {movable} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $movable && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# SNAPSHOT
remove_fillers
set instances_before [dict create]
foreach inst [$block getInsts] {
  dict set instances_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [connections $net]
  }
}
global_route -start_incremental

# REGISTERS
# Registers keep their synthesized names in the database, apart from the escapes that odb adds.
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    dict set registers [register_base [$inst getName]] $inst
  }
}
set flop_master [$db findMaster $::env(NRUTX_ECO_FLOP)]
set old_inputs {}
set new_registers {}
foreach entry $patch_registers {
  lassign $entry base name master input
  if {[dict exists $registers $base]} {
    set inst [dict get $registers $base]
    set pin [$inst findITerm D]
    lappend old_inputs [$pin getNet]
    $pin disconnect
    puts "push_refusal: $base takes its new next state"
  } else {
    set inst [odb::dbInst_create $block $flop_master [string map {[ \\[ ] \\]} $name]]
    dict set registers $base $inst
    lappend new_registers $inst
    puts "push_refusal: $base added as [$flop_master getName]"
  }
}

# CONE BOUNDARY
# A boundary signal joins the database at the net of its register or port, or at a buffered copy
# of that net. The copy nearest the old registers is taken, to keep the load off long nets such as
# the core reset's.
set anchors {}
foreach entry $patch_registers {
  set inst [dict get $registers [lindex $entry 0]]
  if {$inst ni $new_registers} {
    lappend anchors [centre $inst]
  }
}
set sum_x 0
set sum_y 0
foreach point $anchors {
  incr sum_x [lindex $point 0]
  incr sum_y [lindex $point 1]
}
set anchor [list [expr {$sum_x / [llength $anchors]}] [expr {$sum_y / [llength $anchors]}]]

proc buffered_copies {net} {
  set copies [list $net]
  set pending [list $net]
  while {$pending ne {}} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL" && $output ni $copies} {
          lappend copies $output
          lappend pending $output
        }
      }
    }
  }
  return $copies
}

proc net_place {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [centre [$driver getInst]]
  }
  set bterm [lindex [$net getBTerms] 0]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

set nets [dict create]
set boundary_places [dict create]
set new_nets {}
foreach entry $patch_boundary {
  lassign $entry signal kind name pin
  if {$kind eq "port"} {
    set net [[$block findBTerm $name] getNet]
  } else {
    set inst [dict get $registers $name]
    set term [$inst findITerm $pin]
    set net [$term getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block push_refusal_[clean_name $name]_$pin]
      $term connect $net
      lappend new_nets $net
    }
  }
  set best $net
  if {[$net getSigType] ne "CLOCK"} {
    foreach copy [buffered_copies $net] {
      if {[distance [net_place $copy] $anchor] < [distance [net_place $best] $anchor]} {
        set best $copy
      }
    }
  }
  dict set nets $signal $best
  dict set boundary_places $signal [net_place $best]
}

# CONE CELLS
set new_cells {}
foreach entry $patch_cells {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] push_refusal_[clean_name $name]]
  if {$inst eq "NULL"} {
    error "push_refusal: cannot create $name ($master)"
  }
  lappend new_cells $inst
  foreach {pin signal} $pins {
    if {![dict exists $nets $signal]} {
      set net [odb::dbNet_create $block push_refusal_[clean_name $signal]]
      dict set nets $signal $net
      lappend new_nets $net
    }
    [$inst findITerm $pin] connect [dict get $nets $signal]
  }
}
foreach entry $patch_registers {
  lassign $entry base name master input
  [[dict get $registers $base] findITerm D] connect [dict get $nets $input]
}

# SWEEP
# Gates left without a load after the rewiring are removed, back along their inputs.
set removed {}
set pending $old_inputs
while {$pending ne {}} {
  set pending [lassign $pending net]
  if {[$block findNet [$net getName]] eq "NULL"} {
    continue
  }
  set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $loads > 0} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set dead 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      set dead 0
    }
  }
  if {!$dead} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL"} {
      lappend pending $input
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "push_refusal: [llength $new_cells] cone cells added, [llength $removed] dead gates removed"

# CLOCK AND SCAN
# The new flop takes the clk_cfg leaf, scan enable and chain place of the nearest clk_cfg flop
# whose output feeds the next flop of its chain: that flop's output now feeds the new flop's scan
# input, and the new flop's output the next one's.
set chain_file $::env(NRUTX_ECO_CHAINS)
set chain_lines [split [string trimright [read [set channel [open $chain_file]]]] \n]
close $channel
foreach inst $new_registers {
  set best NULL
  foreach candidate [dict values $registers] {
    if {![string match SDF* [[$candidate getMaster] getName]] || $candidate in $new_registers} {
      continue
    }
    set clock [[$candidate findITerm CLK] getNet]
    if {$clock eq "NULL" || ![string match *clk_cfg* [$clock getName]]} {
      continue
    }
    set next NULL
    foreach iterm [[[$candidate findITerm QN] getNet] getITerms] {
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"
          && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        set next $iterm
      }
    }
    if {$next eq "NULL"} {
      continue
    }
    if {$best eq "NULL" || [distance [centre $candidate] $anchor] < [distance [centre $best] $anchor]} {
      set best $candidate
      set best_next $next
    }
  }
  if {$best eq "NULL"} {
    error "push_refusal: no clk_cfg flop to take the chain place of [$inst getName]"
  }
  [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  [$inst findITerm SI] connect [[$best findITerm QN] getNet]
  $best_next disconnect
  $best_next connect [[$inst findITerm QN] getNet]
  set position -1
  for {set line 0} {$line < [llength $chain_lines]} {incr line} {
    if {[lindex [split [lindex $chain_lines $line] " "] 2] eq [$best getName]} {
      set position $line
    }
  }
  if {$position < 0} {
    error "push_refusal: [$best getName] is not in $chain_file"
  }
  set chain [lindex [split [lindex $chain_lines $position] " "] 0]
  set chain_lines [linsert $chain_lines [expr {$position + 1}] "$chain flop [$inst getName]"]
  puts "push_refusal: [$inst getName] on [[[$best findITerm CLK] getNet] getName], chain $chain after\
    [$best getName], before [[$best_next getInst] getName]"
  set anchor [centre $best]
}

# PLACEMENT
# New cells start at the middle of what they connect to, then unchanged cells are locked so that
# legalization moves only the new ones.
set movable [concat $new_cells $new_registers]
set places [dict create]
foreach inst $movable {
  dict set places [$inst getName] $anchor
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $movable {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $places [$neighbour getName]]} {
          lappend points [dict get $places [$neighbour getName]]
        } else {
          lappend points [centre $neighbour]
        }
      }
    }
    if {$points ne {}} {
      set sum_x 0
      set sum_y 0
      foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
      }
      dict set places [$inst getName] [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    }
  }
}
foreach inst $movable {
  $inst setOrient R0
  $inst setLocation {*}[dict get $places [$inst getName]]
  $inst setPlacementStatus PLACED
}
legalize $movable
check_placement -verbose
set travel 0
foreach inst $movable {
  set travel [expr {max($travel, [distance [centre $inst] [dict get $places [$inst getName]]])}]
}
puts [format "push_refusal: %d cells placed, farthest %.2f um from its start" [llength $movable] \
  [expr {$travel / double([$block getDbUnitsPerMicron])}]]

# HOLD
# Paths from clk_core registers reach the clk_cfg registers about 140 ps early at the fast corner,
# past the clock gate, so delay buffers go ahead of each changed register's D pin until it holds
# with the base flow's margin and a little more, on placement parasitics.
set hold_master [$db findMaster $::env(NRUTX_ECO_HOLD_BUFFER)]
set hold_margin $::env(NRUTX_ECO_HOLD_MARGIN)
set hold_buffers {}
for {set round 0} {$round < 12} {incr round} {
  estimate_parasitics -placement
  set short {}
  foreach entry $patch_registers {
    set inst [dict get $registers [lindex $entry 0]]
    if {[get_property [get_pins [$inst getName]/D] slack_min] < $hold_margin} {
      lappend short $inst
    }
  }
  if {$short eq {}} {
    break
  }
  foreach inst $short {
    set pin [$inst findITerm D]
    set input [$pin getNet]
    set index [llength $hold_buffers]
    set buffer [odb::dbInst_create $block $hold_master push_refusal_hold_$index]
    set output [odb::dbNet_create $block push_refusal_hold_${index}_output]
    $pin disconnect
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $pin connect $output
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    lappend hold_buffers $buffer
    lappend movable $buffer
    lappend new_cells $buffer
  }
  legalize $movable
}
puts "push_refusal: [llength $hold_buffers] hold buffers"

# TIMING OF THE NEW LOGIC
foreach entry $patch_registers {
  set pin [get_pins [[dict get $registers [lindex $entry 0]] getName]/D]
  puts [format "push_refusal: %s: setup %.1f ps, hold %.1f ps" [get_full_name $pin] \
    [get_property $pin slack_max] [get_property $pin slack_min]]
}
report_checks -path_delay max -through [get_pins -of_objects [get_cells push_refusal_*]] -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1
report_checks -path_delay min -through [get_pins -of_objects [get_cells push_refusal_*]] -digits 1

# TOUCHED NETS
# A net is routed again when an instance on it is new or moved, or when its pins changed.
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
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $nets_before $name] || [dict get $nets_before $name] ne [connections $net])} {
    dict set touched $name 1
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "push_refusal: [dict size $touched] nets to route"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_push_refusal.rpt

# DETAILED ROUTE
# A pin without an access point (DRT-1231) on an untouched net has its net routed again too.
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_push_refusal_drc.rpt -verbose 1 -droute_end_iter 20]
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
  if {$pins eq {} || $attempt == 5} {
    error "push_refusal: detailed route failed: $message"
  }
  foreach {match pin} $pins {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set touched [$net getName] 1
    puts "push_refusal: [$net getName] routed again, its pin $pin had no access point"
  }
}
puts "push_refusal: [detailed_route_num_drvs] violations left by the router"
puts "push_refusal: [check_antennas] antenna violations"

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# RESULTS
set channel [open $::env(RESULTS_DIR)/nrutx_scan_chains.txt w]
puts $channel [join $chain_lines \n]
close $channel
set channel [open $::env(REPORTS_DIR)/push_refusal_changes.txt w]
puts $channel "registers [llength $patch_registers]"
puts $channel "cone_cells [llength $new_cells]"
puts $channel "new_registers [llength $new_registers]"
puts $channel "removed [llength $removed]"
puts $channel "rerouted [dict size $touched]"
foreach name $removed {
  puts $channel "removed_cell $name"
}
foreach name [lsort [dict keys $touched]] {
  puts $channel "rerouted_net $name"
}
close $channel
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $source/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
