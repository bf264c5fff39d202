set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(NRUTX_SCAN_CHAINS)
set strip [expr {10 * $dbu}]

proc nrutx_walk_key {inst strip} {
  lassign [$inst getLocation] x y
  set column [expr {$x / $strip}]
  set rank [expr {$column % 2 ? -$y : $y}]
  return [list $column $rank]
}

proc nrutx_walk_compare {a b} {
  lassign $a column_a rank_a
  lassign $b column_b rank_b
  if {$column_a != $column_b} {
    return [expr {$column_a < $column_b ? -1 : 1}]
  }
  return [expr {$rank_a < $rank_b ? -1 : ($rank_a > $rank_b)}]
}

# Net of a port. For an input, the net behind the buffer that buffer_ports put on it.
proc nrutx_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[$bterm getIoType] eq "INPUT" && [llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      set net [[$buffer findITerm Y] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_buffered"]
        [$buffer findITerm Y] connect $net
      }
    }
  }
  return $net
}

# GROUPS
# One group for each net on the clock pins (a domain or a gated branch), walked in vertical strips.
set groups [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  dict lappend groups [$clock getName] $inst
}

set ordered_groups {}
foreach clock [dict keys $groups] {
  set keyed {}
  foreach inst [dict get $groups $clock] {
    lappend keyed [list [nrutx_walk_key $inst $strip] $inst]
  }
  set keyed [lsort -command nrutx_walk_compare -index 0 $keyed]
  set walk {}
  foreach item $keyed {
    lappend walk [lindex $item 1]
  }
  lappend ordered_groups [list [lindex $keyed 0 0] $clock $walk]
}
set ordered_groups [lsort -command nrutx_walk_compare -index 0 $ordered_groups]

# The scan ports are timed against clk_core, so every chain starts and ends on a clk_core
# register, and never on a synchronizer's first stage. The clk_core walk is cut into one more
# part than there are other groups, and each other group goes between two parts, so that
# every change of group on a chain has clk_core on one side: a step from clk_cfg straight to
# clk_dfe would be a crossing that the constraints do not bound.
set core_cells {}
foreach cell [all_registers -clock clk_core -cells] {
  dict set core_cells [[sta::sta_to_db_inst $cell] getName] 1
}
# clk_core also reaches the registers behind the clk_cfg gate, which are not clk_core's own.
foreach cell [all_registers -clock clk_cfg -cells] {
  dict unset core_cells [[sta::sta_to_db_inst $cell] getName]
}
proc nrutx_chain_end_ok {inst core_cells} {
  set name [$inst getName]
  return [expr {[dict exists $core_cells $name] && ![string match *stage0* $name]}]
}
set core_index -1
set best 0
for {set index 0} {$index < [llength $ordered_groups]} {incr index} {
  set count 0
  foreach inst [lindex $ordered_groups $index 2] {
    incr count [dict exists $core_cells [$inst getName]]
  }
  if {$count > $best} {
    set best $count
    set core_index $index
  }
}
if {$core_index < 0} {
  error "no scan flop is clocked by clk_core"
}
set core_walk [lindex $ordered_groups $core_index 2]
# A synchronizer's first stage at either end of the walk changes place with its neighbour.
foreach end {0 end} {
  for {set tries 0} {$tries < 16 && ![nrutx_chain_end_ok [lindex $core_walk $end] $core_cells]} {incr tries} {
    set inst [lindex $core_walk $end]
    if {$end eq "0"} {
      set core_walk [linsert [lrange $core_walk 1 end] [expr {$tries + 1}] $inst]
    } else {
      set core_walk [linsert [lrange $core_walk 0 end-1] end-$tries $inst]
    }
  }
}
set others [lreplace $ordered_groups $core_index $core_index]
set parts [expr {[llength $others] + 1}]
set sequence {}
for {set part 0} {$part < $parts} {incr part} {
  set first [expr {$part * [llength $core_walk] / $parts}]
  set last [expr {($part + 1) * [llength $core_walk] / $parts - 1}]
  lappend sequence {*}[lrange $core_walk $first $last]
  puts "nrutx scan: clock net [lindex $ordered_groups $core_index 1], part $part, [expr {$last - $first + 1}] flops"
  if {$part < [llength $others]} {
    lassign [lindex $others $part] key clock walk
    lappend sequence {*}$walk
    puts "nrutx scan: clock net $clock, [llength $walk] flops"
  }
}
set total [llength $sequence]
if {$total < $chain_count} {
  error "only $total scan flops for $chain_count chains"
}

# Each cut goes to the nearest place, from an even share, where both neighbours may end a chain.
set cuts {0}
for {set chain 1} {$chain < $chain_count} {incr chain} {
  set ideal [expr {$chain * $total / $chain_count}]
  set cut -1
  for {set offset 0} {$offset < $total} {incr offset} {
    foreach candidate [list [expr {$ideal - $offset}] [expr {$ideal + $offset}]] {
      if {$candidate > [lindex $cuts end] + 1 && $candidate < $total - 1
          && [nrutx_chain_end_ok [lindex $sequence [expr {$candidate - 1}]] $core_cells]
          && [nrutx_chain_end_ok [lindex $sequence $candidate] $core_cells]} {
        set cut $candidate
        break
      }
    }
    if {$cut >= 0} {
      break
    }
  }
  if {$cut < 0} {
    error "no place to end scan chain [expr {$chain - 1}] on a clk_core register"
  }
  lappend cuts $cut
}
lappend cuts $total
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach index [list [lindex $cuts $chain] [expr {[lindex $cuts [expr {$chain + 1}]] - 1}]] {
    set inst [lindex $sequence $index]
    if {![nrutx_chain_end_ok $inst $core_cells]} {
      error "scan chain $chain would start or end on [$inst getName], which is not a clk_core register or is a synchronizer's first stage"
    }
  }
}

# CHAINS
# The walk is cut into equal chains. A DLLx1 lockup latch, clocked like the flop before it,
# sits wherever a chain passes from one group to the next.
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set lockups 0
set scan_map [open $::env(RESULTS_DIR)/nrutx_scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set start [lindex $cuts $chain]
  set stop [lindex $cuts [expr {$chain + 1}]]
  set flops [lrange $sequence $start [expr {$stop - 1}]]

  set previous_net [nrutx_port_net "scan_in\[$chain\]"]
  set previous_clock ""
  set previous_inst ""
  set chain_lockups 0
  foreach inst $flops {
    set clock [[$inst findITerm CLK] getNet]
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set name "scan_lockup_${chain}_$chain_lockups"
      set latch [odb::dbInst_create $block $lockup_master $name]
      lassign [$previous_inst getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect $previous_clock
      [$latch findITerm D] connect $previous_net
      set previous_net [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $previous_net
      puts $scan_map "$chain lockup $name"
      incr chain_lockups
    }
    set scan_in [$inst findITerm SI]
    if {[$scan_in getNet] ne "NULL"} {
      $scan_in disconnect
    }
    $scan_in connect $previous_net
    set output [$inst findITerm QN]
    set previous_net [$output getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous_net
    }
    set previous_clock $clock
    set previous_inst $inst
    puts $scan_map "$chain flop [$inst getName]"
  }

  # The RTL ties scan_out low. Its tie, or the input of the port buffer, takes the chain end instead.
  set port_net [nrutx_port_net "scan_out\[$chain\]"]
  set driver [$port_net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $previous_net
  } else {
    set tie_net $port_net
    [$block findBTerm "scan_out\[$chain\]"] disconnect
    [$block findBTerm "scan_out\[$chain\]"] connect $previous_net
  }
  if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
      set owner [$iterm getInst]
      if {[string match TIE* [[$owner getMaster] getName]]} {
        odb::dbInst_destroy $owner
      }
    }
    if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
  }
  incr lockups $chain_lockups
  puts "nrutx scan: chain $chain, [llength $flops] flops, $chain_lockups lockup latches"
}
close $scan_map
puts "nrutx scan: $total flops on $chain_count chains, $lockups lockup latches"

# PORT BUFFERS
# Every scan port meets one buffer and nothing else: the stitch can leave a port on a flop.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set port_buffers 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set iterms [$net getITerms]
    set buffered [expr {[llength $iterms] == 1
      && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]}]
    if {$buffered && [$bterm getIoType] eq "OUTPUT"} {
      set buffered [expr {[[[[lindex $iterms 0] getInst] findITerm A] getNet] ne "NULL"}]
    }
    if {$buffered} {
      continue
    }
    set name "nrutx_port_buffer_$port_buffers"
    regsub -all {[][]} "${port}_buffered" {_} net_name
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set inner [odb::dbNet_create $block $net_name]
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm $iterms {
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
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [$buffer_master getWidth], [$box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$buffer_master getHeight], [$box yMin]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "nrutx scan: $name buffers $port"
    incr port_buffers
  }
}
puts "nrutx scan: $port_buffers scan port buffers added"
