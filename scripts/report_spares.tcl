# Usage: NRUTX_DB=FILE openroad -no_init -no_splash -exit scripts/report_spares.tcl
set share_low 1.0
set share_high 2.5
set distance_limit 25.0

# Cluster contents as flow/spares.tcl places them, role and cell
set roles {
  tielo TIELOx1 inv_0 INVx1 inv_1 INVx1 buf BUFx2 nand2_0 NAND2x1 nand2_1 NAND2x1 nor2 NOR2x1
  and2 AND2x2 nand3 NAND3x1 ao21 AO21x1 xnor2 XNOR2x2
  tiehi TIEHIx1 aoi22 AOI22x1 ao22 AO22x1 dff DFFHQNx1 dffr DFFASRHQNx1
}
set kinds {}
foreach {role cell} $roles {
  set kind [regsub {_[0-9]$} $role ""]
  if {$kind ni $kinds} {
    lappend kinds $kind
  }
}

set failures 0
proc verdict {ok} {
  if {!$ok} {
    incr ::failures
    return FAIL
  }
  return PASS
}

# A failed bound lists its first few offenders under its line.
proc offenders {list} {
  foreach item [lrange $list 0 4] {
    puts "  $item"
  }
  if {[llength $list] > 5} {
    puts "  and [expr {[llength $list] - 5}] more"
  }
}

if {![info exists ::env(NRUTX_DB)] || ![file readable $::env(NRUTX_DB)]} {
  puts "report_spares: FAIL: set NRUTX_DB to a readable database"
  exit 1
}
set database [file normalize $::env(NRUTX_DB)]
if {[catch {read_db $database} message] || [ord::get_db_block] eq "NULL"} {
  puts "report_spares: FAIL: cannot read $database: $message"
  exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "report_spares: $database"

# CELLS
# The standard-cell area is that of scripts/report_physical.tcl: every instance but macros,
# fillers, decaps, end caps and taps, placed or not. The spares are part of it.
set cell_area 0.0
set spares {}
set placed_cells {}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set filler [expr {[$master isFiller] || [string match FILLER* $name] || [string match DECAP* $name]}]
  set tap [expr {[$master isEndCap] || [$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]}]
  set spare [string match spare_* [$inst getName]]
  if {!$filler && !$tap && ![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  }
  if {$spare} {
    if {[regexp {^spare_([0-9]{2,})_(.+)$} [$inst getName] -> number role] && [dict exists $roles $role]} {
      lappend spares [list [scan $number %d] $role $inst]
    } else {
      lappend unknown [$inst getName]
    }
  } elseif {!$filler && ![$master isBlock] && [$inst isPlaced]} {
    set box [$inst getBBox]
    lappend placed_cells [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
if {[llength $spares] == 0} {
  puts "spares: no instance named spare_NN_<role> FAIL"
  puts "report_spares: FAIL"
  exit 1
}

# KINDS
foreach kind $kinds {
  set count($kind) 0
  set area($kind) 0.0
  set centres($kind) {}
}
set spare_area 0.0
set clusters [dict create]
foreach spare $spares {
  lassign $spare number role inst
  set kind [regsub {_[0-9]$} $role ""]
  set master [$inst getMaster]
  set cell_um2 [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  incr count($kind)
  set area($kind) [expr {$area($kind) + $cell_um2}]
  set spare_area [expr {$spare_area + $cell_um2}]
  dict lappend clusters $number [list $role $inst]
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    lappend centres($kind) [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$inst getName]
  }
}

# DISTANCE TO THE NEAREST SPARE OF EACH KIND
# Cells are bucketed on a 5 um grid, and the buckets grouped on a 20 um grid. The reach of a box
# of cells is the least, over the spares, of the farthest distance from the box, and only spares
# nearer to the box than its reach are kept for it, first for the groups, then for their buckets.
# Buckets are measured from the largest reach down, until the reach falls to the farthest cell.
proc candidates {box centres} {
  lassign $box x0 x1 y0 y1
  set reach 1e18
  foreach {sx sy name} $centres {
    set reach [expr {min($reach, max(abs($sx - $x0), abs($sx - $x1)) + max(abs($sy - $y0), abs($sy - $y1)))}]
  }
  set near {}
  foreach {sx sy name} $centres {
    if {max(0, $x0 - $sx, $sx - $x1) + max(0, $y0 - $sy, $sy - $y1) <= $reach} {
      lappend near $sx $sy $name
    }
  }
  return [list $reach $near]
}
proc enclose {box x0 x1 y0 y1} {
  lassign $box a0 a1 b0 b1
  return [list [expr {min($a0, $x0)}] [expr {max($a1, $x1)}] [expr {min($b0, $y0)}] [expr {max($b1, $y1)}]]
}

set grid [expr {5 * $dbu}]
set buckets [dict create]
foreach {name x y} $placed_cells {
  dict lappend buckets "[expr {$x / $grid}] [expr {$y / $grid}]" $name $x $y
}
set bounds [dict create]
set groups [dict create]
set group_bounds [dict create]
set empty {1e18 -1e18 1e18 -1e18}
dict for {key members} $buckets {
  set box $empty
  foreach {name x y} $members {
    set box [enclose $box $x $x $y $y]
  }
  dict set bounds $key $box
  set group "[expr {[lindex $key 0] / 4}] [expr {[lindex $key 1] / 4}]"
  dict lappend groups $group $key
  dict set group_bounds $group [enclose [expr {[dict exists $group_bounds $group] ? [dict get $group_bounds $group] : $empty}] {*}$box]
}

foreach kind $kinds {
  set worst($kind) -1
  set worst_cell($kind) ""
  set worst_spare($kind) ""
  if {[llength $centres($kind)] == 0} {
    continue
  }
  set order {}
  dict for {group keys} $groups {
    set near [lindex [candidates [dict get $group_bounds $group] $centres($kind)] 1]
    foreach key $keys {
      lassign [candidates [dict get $bounds $key] $near] reach subset
      lappend order [list $reach $key $subset]
    }
  }
  foreach entry [lsort -real -decreasing -index 0 $order] {
    lassign $entry reach key subset
    if {$reach <= $worst($kind)} {
      break
    }
    foreach {name x y} [dict get $buckets $key] {
      set nearest 1e18
      foreach {sx sy spare} $subset {
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance < $nearest} {
          set nearest $distance
          set nearest_spare $spare
        }
      }
      if {$nearest > $worst($kind)} {
        set worst($kind) $nearest
        set worst_cell($kind) [format "%s (%.3f %.3f)" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        set worst_spare($kind) $nearest_spare
      }
    }
  }
}

puts [format "%d placed standard cells measured, taps included and fillers excluded" [expr {[llength $placed_cells] / 3}]]
puts ""
puts [format "%-6s %6s %9s %12s  %s" kind cells "area um2" "farthest um" "farthest cell, nearest spare"]
set far_kinds {}
foreach kind $kinds {
  if {$worst($kind) < 0} {
    set distance "-"
    set where [expr {$count($kind) ? "no spare placed" : "no spare"}]
    lappend far_kinds "$kind: $where"
  } else {
    set distance [format %.3f [expr {double($worst($kind)) / $dbu}]]
    set where "$worst_cell($kind), $worst_spare($kind)"
    if {$distance > $distance_limit} {
      lappend far_kinds "$kind: $distance um at $where"
    }
  }
  puts [format "%-6s %6d %9.2f %12s  %s" $kind $count($kind) $area($kind) $distance $where]
}
puts [format "%-6s %6d %9.2f" total [llength $spares] $spare_area]
puts ""

# BOUNDS
set share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}]
puts [format "spare share %.2f%% (%.2f of %.2f um2 of standard cells, spares included, fillers and taps excluded), from %.1f%% to %.1f%% %s" \
  $share $spare_area $cell_area $share_low $share_high [verdict [expr {$share >= $share_low && $share <= $share_high}]]]

puts [format "farthest placed standard cell from the nearest spare of each kind at most %.0f um: %d of %d kinds over %s" \
  $distance_limit [llength $far_kinds] [llength $kinds] [verdict [expr {[llength $far_kinds] == 0}]]]
offenders $far_kinds

# Clusters are numbered from 00 without a gap, so a cluster lost as a whole is a missing number.
set incomplete {}
set last [tcl::mathfunc::max {*}[dict keys $clusters]]
for {set number 0} {$number <= $last} {incr number} {
  set prefix [format spare_%02d $number]
  if {![dict exists $clusters $number]} {
    lappend incomplete "$prefix: no cell"
    continue
  }
  set problems {}
  foreach {role cell} $roles {
    set found [lsearch -all -exact -inline -index 0 [dict get $clusters $number] $role]
    if {[llength $found] != 1} {
      lappend problems "[llength $found] $role"
    } elseif {[[[lindex $found 0 1] getMaster] getName] ne "${cell}_ASAP7_75t_R"} {
      lappend problems "$role is [[[lindex $found 0 1] getMaster] getName]"
    }
  }
  if {[llength $problems] > 0} {
    lappend incomplete "$prefix: [join $problems {, }]"
  }
}
foreach name $unknown {
  lappend incomplete "$name: not a cluster role"
}
puts [format "clusters %d (spare_00 to spare_%02d), every one with one cell of each of the %d roles: %d incomplete %s" \
  [dict size $clusters] $last [expr {[llength $roles] / 2}] [llength $incomplete] [verdict [expr {[llength $incomplete] == 0}]]]
offenders $incomplete

# PLACEMENT
# Rows stop at the notch and at the macro halos, so a y holds several rows.
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set misplaced {}
foreach spare $spares {
  set inst [lindex $spare 2]
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set on_site 0
  if {[dict exists $rows $y]} {
    foreach row [dict get $rows $y] {
      lassign $row low high site orient
      if {$x >= $low && $x + $width <= $high && ($x - $low) % $site == 0 && [$inst getOrient] eq $orient} {
        set on_site 1
      }
    }
  }
  if {$status ne "FIRM" || !$on_site} {
    lappend misplaced [format "%s %s at %.3f %.3f %s%s" [$inst getName] $status [expr {double($x) / $dbu}] \
      [expr {double($y) / $dbu}] [$inst getOrient] [expr {$on_site ? "" : ", not on a row site"}]]
  }
}
puts [format "spares FIRM with their origin on a row site in the row's orientation: %d of %d not %s" \
  [llength $misplaced] [llength $spares] [verdict [expr {[llength $misplaced] == 0}]]]
offenders $misplaced

# TIES
# SETN and RESETN of the reset flop are held high, every other input low, each by its own
# cluster's tie cell. A tie net carries nothing but its own cluster's pins.
set tie_nets {}
set wrong_ties {}
dict for {number members} $clusters {
  set prefix [format spare_%02d $number]
  foreach role {tielo tiehi} pin {L H} {
    set tie($role) NULL
    set found [lsearch -exact -inline -index 0 $members $role]
    if {$found eq ""} {
      continue
    }
    set iterm [[lindex $found 1] findITerm $pin]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    if {$net eq "NULL" || [$net getName] ne "${prefix}_[dict get {tielo low tiehi high} $role]"} {
      lappend wrong_ties "${prefix}_$role: output on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
      continue
    }
    set tie($role) $net
    lappend tie_nets $net
    foreach iterm [$net getITerms] {
      if {![string match ${prefix}_* [[$iterm getInst] getName]]} {
        lappend wrong_ties "[$net getName]: carries [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      lappend wrong_ties "[$net getName]: carries a port"
    }
  }
  foreach member $members {
    lassign $member role inst
    if {[string match tie* $role]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set role_tie [expr {$role eq "dffr" && $pin in {SETN RESETN} ? "tiehi" : "tielo"}]
      set net [$iterm getNet]
      if {$net eq "NULL" || $net ne $tie($role_tie)} {
        lappend wrong_ties "[$inst getName]/$pin: on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not ${prefix}_[dict get {tielo low tiehi high} $role_tie]"
      }
    }
  }
}
puts [format "spare inputs on their own cluster's tie net (SETN and RESETN high, others low): %d wrong %s" \
  [llength $wrong_ties] [verdict [expr {[llength $wrong_ties] == 0}]]]
offenders $wrong_ties

# OUTPUTS
set loaded {}
foreach spare $spares {
  lassign $spare number role inst
  if {[string match tie* $role]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {$loads > 0} {
      lappend loaded "[$inst getName]/[[$iterm getMTerm] getName]: drives $loads loads on [$net getName]"
    }
  }
}
puts [format "spare gate and flop outputs without a load: %d loaded %s" [llength $loaded] [verdict [expr {[llength $loaded] == 0}]]]
offenders $loaded

# CLOCK AND SCAN NETS
# A clock net is a net of clock type, a net on a register clock pin or a clock port, or one
# joined to these through buffers and inverters either way. A scan net is a net on a scan enable
# or scan input pin or a scan port, or one that drives these through buffers and inverters. The
# spares themselves are left out of both searches.
proc spread {seeds forward} {
  set marked [dict create]
  set queue $seeds
  while {[llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lreplace $queue end end]
    if {[dict exists $marked $net]} {
      continue
    }
    dict set marked $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match spare_* [$inst getName]] || ![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
        continue
      }
      set driver [$iterm isOutputSignal]
      if {!$driver && !$forward} {
        continue
      }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next ne "NULL" && ($driver ? [$other isInputSignal] : [$other isOutputSignal]) && ![dict exists $marked $next]} {
          lappend queue $next
        }
      }
    }
  }
  return $marked
}
set clock_seeds {}
set scan_seeds {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_seeds $net
  }
  foreach iterm [$net getITerms] {
    if {[string match spare_* [[$iterm getInst] getName]]} {
      continue
    }
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend clock_seeds $net
    }
    if {[[$iterm getMTerm] getName] in {SE SI}} {
      lappend scan_seeds $net
    }
  }
  foreach bterm [$net getBTerms] {
    if {[regexp {^clk_} [$bterm getName]]} {
      lappend clock_seeds $net
    }
    if {[regexp {^scan_} [$bterm getName]]} {
      lappend scan_seeds $net
    }
  }
}
set clock_nets [spread [lsort -unique $clock_seeds] 1]
set scan_nets [spread [lsort -unique $scan_seeds] 0]
set on_clock {}
foreach spare $spares {
  set inst [lindex $spare 2]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach {nets label} [list $clock_nets clock $scan_nets scan] {
      if {[dict exists $nets $net]} {
        lappend on_clock "[$inst getName]/[[$iterm getMTerm] getName]: on $label net [$net getName]"
      }
    }
  }
}
puts [format "spare pins on clock nets (%d found) or scan nets (%d found): %d %s" [dict size $clock_nets] \
  [dict size $scan_nets] [llength $on_clock] [verdict [expr {[llength $on_clock] == 0 && [dict size $clock_nets] > 0}]]]
offenders $on_clock

# DONT TOUCH
# The flops are left free, because a dont_touch flop stops the clock tree builder.
set touchable {}
set fixed_flops 0
set guarded_cells 0
set guarded_nets 0
foreach spare $spares {
  lassign $spare number role inst
  if {$role in {dff dffr}} {
    incr fixed_flops [$inst isDoNotTouch]
  } elseif {[$inst isDoNotTouch]} {
    incr guarded_cells
  } else {
    lappend touchable [$inst getName]
  }
}
foreach net $tie_nets {
  if {[$net isDoNotTouch]} {
    incr guarded_nets
  } else {
    lappend touchable "net [$net getName]"
  }
}
puts [format "spare gates and ties (%d) and tie nets (%d) dont_touch: %d not (flops dont_touch: %d) %s" \
  $guarded_cells $guarded_nets [llength $touchable] $fixed_flops [verdict [expr {[llength $touchable] == 0}]]]
offenders $touchable

# SUPPLY
set unpowered {}
foreach spare $spares {
  set inst [lindex $spare 2]
  set supplies 0
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supplies
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected || [$net getSigType] ne $type} {
      lappend unpowered "[$inst getName]/[[$iterm getMTerm] getName]: on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
    }
  }
  if {$supplies != 2} {
    lappend unpowered "[$inst getName]: $supplies supply pins"
  }
}
puts [format "spare VDD and VSS pins on the VDD and VSS nets: %d wrong %s" [llength $unpowered] \
  [verdict [expr {[llength $unpowered] == 0}]]]
offenders $unpowered

if {$failures > 0} {
  puts "report_spares: $failures FAIL"
  exit 1
}
puts "report_spares: PASS"
exit 0
