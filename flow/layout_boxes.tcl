read_db $::env(NRUTX_DB)
set block [ord::get_db_block]
# One box a line: class x1 y1 x2 y2 in database units, or a label: label x y text
set out [open $::env(NRUTX_BOXES) w]
puts $out "units [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M7"} {
        puts $out "strap [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}

# SPARE CLUSTERS
# Only with NRUTX_SPARES set: each macro's row halo from flow/config.mk, and a numbered square at
# the centre of each spare cluster.
if {[info exists ::env(NRUTX_SPARES)]} {
  set dbu [$block getDbUnitsPerMicron]
  set config [open [file join [file dirname [info script]] config.mk]]
  set settings [read $config]
  close $config
  if {![regexp {MACRO_ROWS_HALO_X\s*=\s*([0-9.]+)} $settings -> halo_x]
      || ![regexp {MACRO_ROWS_HALO_Y\s*=\s*([0-9.]+)} $settings -> halo_y]} {
    error "flow/config.mk sets no MACRO_ROWS_HALO_X or MACRO_ROWS_HALO_Y"
  }
  set halo_x [expr {round($halo_x * $dbu)}]
  set halo_y [expr {round($halo_y * $dbu)}]

  set xs [dict create]
  set ys [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      puts $out "halo [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}]\
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]"
    } elseif {[regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
      dict lappend xs $cluster [$box xMin] [$box xMax]
      dict lappend ys $cluster [$box yMin] [$box yMax]
    }
  }
  if {[dict size $xs] == 0} {
    error "no spare clusters in $::env(NRUTX_DB)"
  }

  proc middle {values} {
    return [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
  }
  set half [expr {round(1.4 * $dbu)}]
  dict for {cluster values} $xs {
    set x [middle $values]
    set y [middle [dict get $ys $cluster]]
    puts $out "spare [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]"
    puts $out "label [expr {$x + $half + round(0.6 * $dbu)}] $y [scan $cluster %d]"
  }
  puts "layout_boxes: [dict size $xs] spare clusters"
}
close $out
