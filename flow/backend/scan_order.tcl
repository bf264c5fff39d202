# SCAN ORDER ON THE CLOCK TREE
# The chains were stitched after global placement, in 10 um strips by clock net, before any leaf
# existed, so four hops in ten joined flops on different leaves, and a QN to SI hop has almost no
# delay to meet the skew between them. Each run of flops between lockup latches keeps its flops,
# its place and its ends, and is walked again leaf by leaf: leaves in falling order of clock
# arrival at the fast corner, so that a step between leaves never goes to a later clock, and the
# flops of one leaf by nearest neighbour. The place stage's list is read, and the new one is
# written beside it for the checks of the final database.
set block [ord::get_db_block]

proc nrutx_scan_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc nrutx_scan_end_ok {inst} {
  return [expr {[dict exists $::nrutx_scan_core [$inst getName]] && ![string match *stage0* [$inst getName]]}]
}

# Flops of one leaf by nearest neighbour from the element before them. A chain end that must be
# a clk_core register takes the nearest one that may end it.
proc nrutx_scan_walk {flops previous need_first} {
  set walk {}
  set left $flops
  while {[llength $left] > 0} {
    set best -1
    set best_distance 0
    for {set index 0} {$index < [llength $left]} {incr index} {
      set inst [lindex $left $index]
      if {$need_first && [llength $walk] == 0 && ![nrutx_scan_end_ok $inst]} {
        continue
      }
      set distance [expr {$previous eq "" ? 0 : [nrutx_scan_distance $previous $inst]}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    if {$best < 0} {
      return {}
    }
    set previous [lindex $left $best]
    lappend walk $previous
    set left [lreplace $left $best $best]
  }
  return $walk
}

proc nrutx_scan_segment {flops previous first last} {
  set leaves [dict create]
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {leaf members} $leaves {
    set arrivals [lmap inst $members {get_property [get_pins [$inst getName]/CLK] arrival_min_rise}]
    lappend keyed [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $members]
  }
  set keyed [lsort -real -decreasing -index 0 $keyed]

  # The chain's first flop must come from the first leaf, and its last from the last leaf.
  set order {}
  set count 0
  foreach item $keyed {
    set need [expr {$first && $count == 0}]
    set walk [nrutx_scan_walk [lindex $item 1] $previous $need]
    if {$walk eq {}} {
      return {}
    }
    incr count
    if {$last && $count == [llength $keyed] && ![nrutx_scan_end_ok [lindex $walk end]]} {
      set okay [lmap inst $walk {expr {[nrutx_scan_end_ok $inst] ? $inst : [continue]}}]
      if {[llength $okay] == 0 || [llength $walk] == 1 || ($need && [lindex $okay end] eq [lindex $walk 0])} {
        return {}
      }
      set mover [lindex $okay end]
      set walk [concat [lsearch -all -inline -not -exact $walk $mover] [list $mover]]
    }
    lappend order {*}$walk
    set previous [lindex $walk end]
  }
  return $order
}

# clk_core's own registers, without those behind the clk_cfg gate
set ::nrutx_scan_core [dict create]
foreach cell [all_registers -clock clk_core -cells] {
  dict set ::nrutx_scan_core [[sta::sta_to_db_inst $cell] getName] 1
}
foreach cell [all_registers -clock clk_cfg -cells] {
  dict unset ::nrutx_scan_core [[sta::sta_to_db_inst $cell] getName]
}

# PLACE STAGE CHAINS
set chains [dict create]
set list_in [open $::env(RESULTS_DIR)/nrutx_scan_chains.txt]
foreach line [split [read $list_in] \n] {
  if {$line eq ""} {
    continue
  }
  set fields [split $line " "]
  lassign $fields chain kind name
  set inst [$block findInst $name]
  if {[llength $fields] != 3 || $kind ni {flop lockup} || $inst eq "NULL"} {
    error "nrutx scan order: cannot read the chain list line '$line'"
  }
  dict lappend chains $chain [list $kind $inst]
}
close $list_in

proc nrutx_scan_leaf_hops {elements} {
  set same 0
  set other 0
  set previous ""
  foreach element $elements {
    lassign $element kind inst
    set clock [[[$inst findITerm CLK] getNet] getName]
    if {$kind eq "flop" && $previous ne ""} {
      if {$clock eq $previous} {
        incr same
      } else {
        incr other
      }
    }
    set previous $clock
  }
  return [list $same $other]
}

set list_out [open $::env(RESULTS_DIR)/nrutx_scan_chains_cts.txt w]
set old_nets {}
set totals {0 0 0 0}
dict for {chain elements} $chains {
  lassign [nrutx_scan_leaf_hops $elements] same_before other_before

  # The chain's ends: the net into its first scan input, and the input of the scan_out port's
  # buffer, or the port itself. Placement's repair may have buffered the nets between.
  set first_flop [lindex $elements 0 1]
  set chain_input [[$first_flop findITerm SI] getNet]
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_driver [[$port getNet] getFirstOutput]
  if {$port_driver ne "NULL" && [string match BUF* [[[$port_driver getInst] getMaster] getName]]} {
    set end_pins [list [[$port_driver getInst] findITerm A]]
    set end_ports {}
  } else {
    set end_pins {}
    set end_ports [list $port]
  }
  foreach iterm $end_pins {
    lappend old_nets [$iterm getNet]
  }
  foreach element $elements {
    lassign $element kind inst
    lappend old_nets [[$inst findITerm [expr {$kind eq "flop" ? "SI" : "D"}]] getNet]
  }

  # SEGMENTS BETWEEN LOCKUP LATCHES
  set reordered {}
  set segment {}
  set previous ""
  set parts [expr {[llength [lsearch -all -index 0 $elements lockup]] + 1}]
  set part 0
  foreach element [concat $elements [list {end {}}]] {
    lassign $element kind inst
    if {$kind eq "flop"} {
      lappend segment $inst
      continue
    }
    set order [nrutx_scan_segment $segment $previous [expr {$part == 0}] [expr {$part == $parts - 1}]]
    if {$order eq {}} {
      puts "nrutx scan order: chain $chain part $part keeps its place-stage order"
      set order $segment
    }
    foreach flop $order {
      lappend reordered [list flop $flop]
    }
    if {$kind eq "lockup"} {
      lappend reordered [list lockup $inst]
      set previous $inst
    }
    set segment {}
    incr part
  }

  # REWIRING
  set net $chain_input
  foreach element $reordered {
    lassign $element kind inst
    set pin [expr {$kind eq "flop" ? [$inst findITerm SI] : [$inst findITerm D]}]
    $pin disconnect
    $pin connect $net
    set net [[$inst findITerm [expr {$kind eq "flop" ? "QN" : "Q"}]] getNet]
    puts $list_out "$chain $kind [$inst getName]"
  }
  foreach iterm $end_pins {
    $iterm disconnect
    $iterm connect $net
  }
  foreach bterm $end_ports {
    $bterm disconnect
    $bterm connect $net
  }
  lassign [nrutx_scan_leaf_hops $reordered] same_after other_after
  puts "nrutx scan order: chain $chain, hops on one leaf $same_before -> $same_after, between leaves $other_before -> $other_after"
  set totals [lmap total $totals value [list $same_before $other_before $same_after $other_after] {expr {$total + $value}}]
}
close $list_out

# BUFFERS LEFT WITHOUT LOADS
# Placement's repair buffered some scan nets, and a buffer that drove only scan inputs now drives
# nothing.
set removed 0
set queue [lsort -unique [lmap net $old_nets {expr {$net eq "NULL" ? [continue] : [$net getName]}}]]
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL"} {
    continue
  }
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    incr loads [$iterm isInputSignal]
  }
  set driver [$net getFirstOutput]
  if {$loads > 0 || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set inst [$driver getInst]
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  if {$input ne "NULL"} {
    lappend queue [$input getName]
  }
  incr removed
}
puts "nrutx scan order: $removed buffers that drove only scan inputs removed"
puts [format "nrutx scan order: hops on one leaf %d -> %d, between leaves %d -> %d" {*}[lrange $totals 0 0] \
  [lindex $totals 2] [lindex $totals 1] [lindex $totals 3]]
