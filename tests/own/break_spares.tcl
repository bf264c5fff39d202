# Usage: NRUTX_DB=FILE NRUTX_BROKEN_DB=FILE NRUTX_BREAK=xnor2|tie|load|clock|moved|touch|supply|share|none|rewired [NRUTX_NEAR=CELL] openroad -exit tests/own/break_spares.tcl
read_db $::env(NRUTX_DB)
set block [ord::get_db_block]

proc spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Instance of the list nearest to another, and its distance in um
proc nearest {inst candidates} {
  lassign [centre $inst] x y
  set best 1e18
  set found ""
  foreach other $candidates {
    lassign [centre $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance < $best} {
      set best $distance
      set found $other
    }
  }
  if {$found eq ""} {
    error "no instance to measure [$inst getName] against"
  }
  return [list $found [expr {$best / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# The dont_touch flags are cleared for each edit, which odb refuses otherwise, and set again
# after it, so that each copy breaks one rule only.
proc guard {flag args} {
  foreach object $args {
    $object setDoNotTouch $flag
  }
}

# Whole clusters go with their tie nets.
proc remove_clusters {keep} {
  set block [ord::get_db_block]
  set removed 0
  foreach net [$block getNets] {
    if {[regexp {^spare_([0-9]+)_(low|high)$} [$net getName] -> number] && ![{*}$keep [scan $number %d]]} {
      $net setDoNotTouch 0
    }
  }
  foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> number] && ![{*}$keep [scan $number %d]]} {
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  foreach net [$block getNets] {
    if {[regexp {^spare_[0-9]+_(low|high)$} [$net getName]] && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  return $removed
}
proc every_third {number} {
  return [expr {$number % 3 == 0}]
}
proc none {number} {
  return 0
}

switch $::env(NRUTX_BREAK) {
  xnor2 {
    # The xnor2 nearest to the reference's farthest cell, so that this cell's distance grows
    set cell [spare $::env(NRUTX_NEAR)]
    set xnor2s {}
    foreach inst [$block getInsts] {
      if {[regexp {^spare_[0-9]+_xnor2$} [$inst getName]]} {
        lappend xnor2s $inst
      }
    }
    lassign [nearest $cell $xnor2s] removed distance
    set ties {}
    foreach iterm [$removed getITerms] {
      if {[$iterm isInputSignal]} {
        lappend ties [$iterm getNet]
      }
    }
    guard 0 $removed {*}[lsort -unique $ties]
    puts "break_spares: [$removed getName] removed, $distance um from [$cell getName]"
    odb::dbInst_destroy $removed
    guard 1 {*}[lsort -unique $ties]
  }
  tie {
    set gate [spare spare_01_nand2_0]
    set iterm [$gate findITerm A]
    set old [$iterm getNet]
    set net [[[spare spare_02_tielo] findITerm L] getNet]
    guard 0 $gate $old $net
    $iterm disconnect
    $iterm connect $net
    guard 1 $gate $old $net
    puts "break_spares: spare_01_nand2_0/A moved from [$old getName] to [$net getName]"
  }
  load {
    set driver [spare spare_03_inv_0]
    set load [spare spare_03_buf]
    set tie [[$load findITerm A] getNet]
    set net [odb::dbNet_create $block break_spares_load]
    guard 0 $driver $load $tie
    [$driver findITerm Y] connect $net
    [$load findITerm A] disconnect
    [$load findITerm A] connect $net
    guard 1 $driver $load $tie
    puts "break_spares: spare_03_inv_0/Y drives spare_03_buf/A on break_spares_load"
  }
  clock {
    # A spare flop on the clock of its nearest scan flop, and a gate input on that flop's scan enable
    set flop [spare spare_04_dff]
    set gate [spare spare_04_nand2_1]
    set registers {}
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend registers $inst
      }
    }
    set register [lindex [nearest $flop $registers] 0]
    set clock [[$register findITerm CLK] getNet]
    set enable [[$register findITerm SE] getNet]
    set tie [[$flop findITerm CLK] getNet]
    guard 0 $gate $tie $clock $enable
    [$flop findITerm CLK] disconnect
    [$flop findITerm CLK] connect $clock
    [$gate findITerm B] disconnect
    [$gate findITerm B] connect $enable
    guard 1 $gate $tie
    puts "break_spares: spare_04_dff/CLK on [$clock getName], spare_04_nand2_1/B on [$enable getName], from [$register getName]"
  }
  moved {
    set shifted [spare spare_06_and2]
    lassign [$shifted getLocation] x y
    guard 0 $shifted
    $shifted setPlacementStatus PLACED
    $shifted setLocation [expr {$x + 27}] $y
    $shifted setPlacementStatus FIRM
    guard 1 $shifted
    [spare spare_07_and2] setPlacementStatus PLACED
    puts "break_spares: spare_06_and2 moved by half a site, spare_07_and2 PLACED"
  }
  touch {
    [spare spare_08_nor2] setDoNotTouch 0
    [[[spare spare_08_tiehi] findITerm H] getNet] setDoNotTouch 0
    puts "break_spares: dont_touch cleared on spare_08_nor2 and net spare_08_high"
  }
  supply {
    set gate [spare spare_09_inv_1]
    guard 0 $gate
    [$gate findITerm VSS] disconnect
    [$gate findITerm VSS] connect [$block findNet VDD]
    guard 1 $gate
    puts "break_spares: spare_09_inv_1/VSS on VDD"
  }
  share {
    puts "break_spares: [remove_clusters every_third] spares removed, every third cluster kept"
  }
  none {
    puts "break_spares: [remove_clusters none] spares removed"
  }
  rewired {
    # Both inverters of cluster 10 go in series before an input of the nearest free gate, as an
    # ECO would use them. The pair keeps the function, so the copy stays a working design.
    set first [spare spare_10_inv_0]
    set second [spare spare_10_inv_1]
    set gates {}
    foreach inst [$block getInsts] {
      if {![string match spare_* [$inst getName]] && ![$inst isDoNotTouch] \
        && [regexp {^(NAND|NOR|AND|OR|AOI|OAI)[0-9]} [[$inst getMaster] getName]]} {
        lappend gates $inst
      }
    }
    set gate [lindex [nearest $first $gates] 0]
    set pin NULL
    foreach iterm [$gate getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
        set pin $iterm
        break
      }
    }
    if {$pin eq "NULL"} {
      error "[$gate getName] has no free signal input"
    }
    set inverted [odb::dbNet_create $block break_spares_inverted]
    set restored [odb::dbNet_create $block break_spares_restored]
    set tie [[$first findITerm A] getNet]
    guard 0 $first $second $tie
    [$first findITerm A] disconnect
    [$first findITerm A] connect $net
    [$first findITerm Y] connect $inverted
    [$second findITerm A] disconnect
    [$second findITerm A] connect $inverted
    [$second findITerm Y] connect $restored
    $pin disconnect
    $pin connect $restored
    guard 1 $first $second $tie
    puts "break_spares: spare_10_inv_0 and spare_10_inv_1 in series from [$net getName] to [$gate getName]/[[$pin getMTerm] getName]"
  }
  default {
    error "unknown NRUTX_BREAK $::env(NRUTX_BREAK)"
  }
}
write_db $::env(NRUTX_BROKEN_DB)
