# Usage: NRUTX_DB=FILE [NRUTX_REQUIRE_TREE=1] openroad -no_init -exit scripts/report_physical.tcl
set root [file normalize [file join [file dirname [info script]] ..]]
set platform /opt/orfs/flow/platforms/asap7
set threads [expr {[info exists ::env(NRUTX_THREADS)] ? $::env(NRUTX_THREADS) : 3}]

set utilization_start 54.0
set utilization_low 51.0
set utilization_ceiling 62.0
set slvt_limit 25.0
set skew_limit 80.0
set skew_target_slow 60.0
set insertion_limit 350.0
set cfg_insertion_limit 420.0

set failures 0
proc verdict {ok} {
  if {!$ok} {
    incr ::failures
    return FAIL
  }
  return PASS
}
proc finish {} {
  if {$::failures > 0} {
    puts "report_physical: $::failures FAIL"
    exit 1
  }
  puts "report_physical: PASS"
  exit 0
}

if {![info exists ::env(NRUTX_DB)] || ![file exists $::env(NRUTX_DB)]} {
  puts "report_physical: FAIL: set NRUTX_DB to a placed or routed database"
  exit 1
}
set database [file normalize $::env(NRUTX_DB)]

# TIMING SESSION
# One mode and one corner a session, as sign-off reads them, because a
# generated clock's latency mixes corners in a shared session. Figures are
# the corner's own delays, without the sign-off derates.
if {[info exists ::env(NRUTX_MODE)]} {
  set mode $::env(NRUTX_MODE)
  set corner $::env(NRUTX_CORNER)
  set tag "$mode $corner:"
  set process [dict get {slow SS fast FF} $corner]
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${process}_nldm_2*.lib*]] {
    if {![string match *SRAM* $lib]} {
      read_liberty $lib
    }
  }
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
  read_db $database
  set block [ord::get_db_block]

  set ::env(NRUTX_ROOT) $root
  read_sdc $root/constraints/nrutx_[string tolower $mode].sdc
  foreach type {-cell_delay -net_delay} {
    set_timing_derate -early $type 1.0
    set_timing_derate -late $type 1.0
  }
  set_timing_derate -early -cell_delay 1.0 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
  set_timing_derate -late -cell_delay 1.0 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
  set_propagated_clock [all_clocks]

  # Wires as routed where they are, else estimated from placement
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef /tmp/report_physical_[pid].spef
    write_spef $spef
    read_spef $spef
    file delete $spef
  } else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
  }

  # SINKS
  set cfg_pins [all_registers -clock clk_cfg -clock_pins]
  set cfg_names {}
  foreach pin $cfg_pins {
    dict set cfg_names [get_full_name $pin] 1
  }
  # all_registers also lists the SRAMs, which are counted apart.
  set core_pins {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    if {![dict exists $cfg_names [get_full_name $pin]] && ![[[sta::sta_to_db_pin $pin] getInst] isBlock]} {
      lappend core_pins $pin
    }
  }
  set sram_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend sram_pins [get_pins [$inst getName]/clk]
    }
  }
  if {[llength $core_pins] == 0 || [llength $cfg_pins] == 0 || [llength $sram_pins] != 13} {
    puts "$tag FAIL: [llength $core_pins] clk_core registers, [llength $cfg_pins] clk_cfg registers, [llength $sram_pins] SRAM clock pins"
    exit 1
  }

  proc latest {pins} {
    set latest -1e30
    set earliest 1e30
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival > 1e20} {
        puts "FAIL: no clock arrives at [get_full_name $pin]"
        exit 1
      }
      set latest [expr {max($latest, $arrival)}]
      set earliest [expr {min($earliest, $arrival)}]
    }
    return [list $earliest $latest]
  }

  lassign [latest [concat $core_pins $sram_pins]] core_early core_late
  lassign [latest $core_pins] register_early register_late
  lassign [latest $sram_pins] sram_early sram_late
  lassign [latest $cfg_pins] cfg_early cfg_late
  set source [dict get {FULL clk_pll ECO clk_sr} $mode]
  set skew [expr {$core_late - $core_early}]

  # Release 1.4 holds the skew to 60 ps at the slow corner, inside the specification's 80 ps.
  set limit [expr {$corner eq "slow" ? $::skew_target_slow : $::skew_limit}]
  puts [format "%s clk_core skew %.1f ps over %d registers and %d SRAM clock pins (limit %.0f ps) %s" \
    $tag $skew [llength $core_pins] [llength $sram_pins] $limit [verdict [expr {$skew <= $limit}]]]
  puts [format "%s SRAM clock pins %.1f to %.1f ps, inside the clk_core registers' %.1f to %.1f ps %s" \
    $tag $sram_early $sram_late $register_early $register_late \
    [verdict [expr {$sram_early >= $register_early && $sram_late <= $register_late}]]]
  puts [format "%s insertion from %s to clk_core's sinks %.1f to %.1f ps (limit %.0f ps) %s" \
    $tag $source $core_early $core_late $::insertion_limit [verdict [expr {$core_late <= $::insertion_limit}]]]
  puts [format "%s insertion from %s to clk_cfg's %d registers %.1f to %.1f ps (limit %.0f ps) %s" \
    $tag $source [llength $cfg_pins] $cfg_early $cfg_late $::cfg_insertion_limit \
    [verdict [expr {$cfg_late <= $::cfg_insertion_limit}]]]
  exit 0
}

# PLACEMENT FIGURES
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "report_physical: $database"

proc area {box} {
  return [expr {([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin]) / ($::dbu * $::dbu)}]
}

# The L is the die without the notch, which is obstructed on M1 up to the
# die's northeast corner.
set die [$block getDieArea]
set notch ""
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M1" && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch $box
  }
}
if {$notch eq ""} {
  puts "report_physical: FAIL: no notch obstruction at the die's northeast corner"
  exit 1
}
set l_area [expr {[area $die] - [area $notch]}]

set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isFiller] || [$master isEndCap] || [$master getType] eq "CORE_WELLTAP" ||
      [string match TAPCELL* $name] || [string match DECAP* $name] || [string match FILLER* $name]} {
    continue
  }
  set master_area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $master_area}]
    continue
  }
  set cell_area [expr {$cell_area + $master_area}]
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
  if {[$inst isPlaced]} {
    incr placed
  }
}
if {$cells == 0} {
  puts "report_physical: FAIL: no standard cells in the database"
  exit 1
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / $l_area}]
set ceiling [expr {$placed > 0 ? $utilization_ceiling : $utilization_start + 1.0}]
puts [format "utilization over the L %.1f%% (cells %.0f um2, macros %.0f um2, L %.0f um2), start %.0f%%, from %.0f%% to %.0f%% %s" \
  $utilization $cell_area $macro_area $l_area $utilization_start $utilization_low $ceiling \
  [verdict [expr {$utilization >= $utilization_low && $utilization <= $ceiling}]]]

set share [expr {100.0 * $slvt / $cells}]
puts [format "SLVT share %.1f%% (%d of %d cells) (limit %.0f%%) %s" $share $slvt $cells $slvt_limit \
  [verdict [expr {$share <= $slvt_limit}]]]

# CLOCK TREE
# A tree exists when the clock switch's output drives buffers rather than
# the registers themselves.
set tree 0
set bypass [$block findInst u_clocks.u_test_bypass.u_cell]
if {$bypass eq "NULL"} {
  puts "report_physical: FAIL: no clock bypass cell u_clocks.u_test_bypass.u_cell"
  exit 1
}
foreach load [[[$bypass findITerm Y] getNet] getITerms] {
  set load_master [[$load getInst] getMaster]
  if {[$load isInputSignal] && [regexp {^(BUF|CLKBUF|INV|HB)} [$load_master getName]]} {
    set tree 1
  }
}
if {!$tree} {
  set required [expr {[info exists ::env(NRUTX_REQUIRE_TREE)] && $::env(NRUTX_REQUIRE_TREE)}]
  puts "clock tree: none in this database, so skew and insertion are not measured [verdict [expr {!$required}]]"
  finish
}

foreach mode {FULL ECO} {
  foreach corner {slow fast} {
    set ::env(NRUTX_MODE) $mode
    set ::env(NRUTX_CORNER) $corner
    set log [file join /tmp report_physical_[pid]_${mode}_${corner}.log]
    set code [catch {exec openroad -no_init -no_splash -threads $threads -exit [info script] > $log 2>@1}]
    set channel [open $log]
    set lines [split [read $channel] "\n"]
    close $channel
    file delete $log
    set figures 0
    foreach line $lines {
      if {[string match "$mode $corner:*" $line] || [string match "FAIL*" $line]} {
        puts $line
        if {[string match "*FAIL*" $line]} {
          incr failures
        }
        incr figures
      }
    }
    if {$code || $figures != 4} {
      puts "$mode $corner: timing session failed (exit $code, $figures figures)"
      foreach line [lrange [lsearch -all -inline -regexp $lines {ERROR|Error}] 0 4] {
        puts "  $line"
      }
      incr failures
    }
  }
}
finish
