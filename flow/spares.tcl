global rows taps taken centres reach dbu row_height spare_width spare_search site_width site_origin
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CLUSTER
# Two rows of cells, each list from west to east. doc/implementation.rst derives the mix and the pitch.
set spare_rows {
  {tielo TIELOx1 inv_0 INVx1 inv_1 INVx1 buf BUFx2 nand2_0 NAND2x1 nand2_1 NAND2x1 nor2 NOR2x1
   and2 AND2x2 nand3 NAND3x1 ao21 AO21x1 xnor2 XNOR2x2}
  {tiehi TIEHIx1 aoi22 AOI22x1 ao22 AO22x1 dff DFFHQNx1 dffr DFFASRHQNx1}
}
set spare_pitch 20.0
set spare_reach 21.0
set spare_search 12.0

set row_height 0
set spare_width 0
foreach cells $spare_rows {
  set width 0
  foreach {role cell} $cells {
    set master [$db findMaster ${cell}_ASAP7_75t_R]
    set width [expr {$width + [$master getWidth]}]
    set row_height [$master getHeight]
  }
  set spare_width [expr {max($spare_width, $width)}]
}

# FREE ROW SPANS
# Rows already stop at the notch and at every macro's halo, so a span that is free of tap cells
# on two neighbouring rows is a legal place for a cluster.
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set site_origin [[$block getCoreArea] xMin]

proc nrutx_span_free {y x0 x1} {
  if {![dict exists $::rows $y]} {
    return 0
  }
  set inside 0
  foreach span [dict get $::rows $y] {
    lassign $span low high
    if {$x0 >= $low && $x1 <= $high} {
      set inside 1
    }
  }
  if {!$inside || ![dict exists $::taps $y]} {
    return $inside
  }
  foreach tap [dict get $::taps $y] {
    lassign $tap low high
    if {$x0 < $high && $x1 > $low} {
      return 0
    }
  }
  return 1
}

# Free slot whose centre lies nearest to a point, within the search distance; the slot is given
# by its lower row and west edge.
proc nrutx_nearest_slot {px py} {
  set search [expr {round($::spare_search * $::dbu)}]
  set best ""
  set best_distance [expr {2 * $search + 1}]
  foreach y [lsort -integer [dict keys $::rows]] {
    set cy [expr {$y + $::row_height}]
    if {abs($cy - $py) > $search || ![dict exists $::rows [expr {$y + $::row_height}]]} {
      continue
    }
    set first [expr {($px - $search - $::spare_width / 2 - $::site_origin) / $::site_width}]
    set last [expr {($px + $search - $::spare_width / 2 - $::site_origin) / $::site_width}]
    for {set site $first} {$site <= $last} {incr site 10} {
      set x0 [expr {$::site_origin + $site * $::site_width}]
      set x1 [expr {$x0 + $::spare_width}]
      set distance [expr {abs($x0 + $::spare_width / 2 - $px) + abs($cy - $py)}]
      if {$distance >= $best_distance} {
        continue
      }
      if {[nrutx_span_free $y $x0 $x1] && [nrutx_span_free [expr {$y + $::row_height}] $x0 $x1]} {
        set best [list $y $x0]
        set best_distance $distance
      }
    }
  }
  return $best
}

proc nrutx_take_slot {slot} {
  lassign $slot y x0
  lappend ::taken $slot
  lappend ::centres [list [expr {$x0 + $::spare_width / 2}] [expr {$y + $::row_height}]]
  set x1 [expr {$x0 + $::spare_width}]
  foreach row_y [list $y [expr {$y + $::row_height}]] {
    dict lappend ::taps $row_y [list $x0 $x1]
  }
}

# LATTICE
# Staggered points, 2 pitches apart along a line and one pitch between lines, so that the
# diamonds of one pitch around them tile the core. Each point takes the nearest free slot.
set taken {}
set centres {}
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
set line 0
for {set py [expr {[$core yMin] + $pitch / 2}]} {$py < [$core yMax]} {incr py $pitch} {
  set start [expr {[$core xMin] + ($line % 2 ? $pitch : 0) + $pitch / 2}]
  for {set px $start} {$px < [$core xMax]} {incr px [expr {2 * $pitch}]} {
    set slot [nrutx_nearest_slot $px $py]
    if {$slot ne ""} {
      nrutx_take_slot $slot
    }
  }
  incr line
}
set lattice_clusters [llength $taken]

# COVERAGE
# Sample points every 2 um along every fourth row. A point farther than the reach from every
# cluster centre gets a cluster of its own at the nearest free slot. The reach leaves room for
# the cells' offsets inside a cluster and for the sample step below the 25 um target.
set reach [expr {round($spare_reach * $dbu)}]
set samples {}
set index 0
foreach y [lsort -integer [dict keys $rows]] {
  if {[incr index] % 4} {
    continue
  }
  foreach span [dict get $rows $y] {
    lassign $span low high
    for {set x $low} {$x <= $high} {incr x [expr {2 * $dbu}]} {
      lappend samples [list $x [expr {$y + $row_height / 2}]]
    }
    lappend samples [list $high [expr {$y + $row_height / 2}]]
  }
}
proc nrutx_uncovered {samples} {
  set left {}
  foreach point $samples {
    lassign $point px py
    set covered 0
    foreach centre $::centres {
      lassign $centre cx cy
      if {abs($cx - $px) + abs($cy - $py) <= $::reach} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend left $point
    }
  }
  return $left
}
set left [nrutx_uncovered $samples]
while {[llength $left] > 0} {
  set slot [nrutx_nearest_slot {*}[lindex $left 0]]
  if {$slot eq ""} {
    error "spares: no free slot within $spare_search um of [lindex $left 0]"
  }
  nrutx_take_slot $slot
  set left [nrutx_uncovered $left]
}
puts "nrutx spares: [llength $samples] sample points, $lattice_clusters clusters on the lattice,\
  [expr {[llength $taken] - $lattice_clusters}] added for coverage"

# CELLS
# Every input is tied by the cluster's own tie cells, the flop's set and reset high, every other
# input low. The tie nets are spare_NN_high and spare_NN_low, because a Verilog reader refuses a
# net named like a cell. Outputs stay open. Gates, ties and tie nets are don't-touch, so no repair or buffer
# removal uses them; the flops are left free, because a don't-touch flop stops the tree builder.
set cluster 0
set tie_nets {}
set area 0
set total 0
foreach slot [lsort -index 0 -integer [lsort -index 1 -integer $taken]] {
  lassign $slot y x0
  set prefix [format "spare_%02d" $cluster]
  set ties [dict create]
  set row_y $y
  set pending {}
  foreach cells $spare_rows {
    set orient [lindex [lindex [dict get $rows $row_y] 0] 2]
    set x $x0
    foreach {role cell} $cells {
      set master [$db findMaster ${cell}_ASAP7_75t_R]
      set inst [odb::dbInst_create $block $master ${prefix}_$role]
      $inst setOrient $orient
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      set x [expr {$x + [$master getWidth]}]
      set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
      incr total
      if {[string match tie* $role]} {
        set net [odb::dbNet_create $block ${prefix}_[expr {$role eq "tiehi" ? "high" : "low"}]]
        [$inst findITerm [expr {$role eq "tiehi" ? "H" : "L"}]] connect $net
        dict set ties $role $net
      } else {
        lappend pending $inst
      }
    }
    set row_y [expr {$row_y + $row_height}]
  }
  foreach inst $pending {
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      $iterm connect [dict get $ties [expr {$pin in {SETN RESETN} ? "tiehi" : "tielo"}]]
    }
  }
  lappend tie_nets {*}[dict values $ties]
  incr cluster
}

# Supply pins are joined before the don't-touch flags, which global_connect would skip.
global_connect
foreach net $tie_nets {
  $net setDoNotTouch 1
}
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_} [$inst getName]] && ![regexp {_dffr?$} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
puts [format "nrutx spares: %d clusters, %d cells, %.1f um2" $cluster $total $area]
