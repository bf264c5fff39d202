# Usage: NRUTX_DB=FILE NRUTX_SPEF=FILE NRUTX_CHAINS=FILE NRUTX_MODE=FULL|ECO|SHIFT NRUTX_OUT=FOLDER
#        [NRUTX_SAMPLE=200] openroad -threads 1 -no_init -no_splash -exit scripts/hold_causes.tcl
set root [file normalize [file join [file dirname [info script]] ..]]
set platform /opt/orfs/flow/platforms/asap7/lib/NLDM
set mode $::env(NRUTX_MODE)
set out $::env(NRUTX_OUT)
set sample [expr {[info exists ::env(NRUTX_SAMPLE)] ? $::env(NRUTX_SAMPLE) : 200}]
file mkdir $out

# FF SESSION
# The kit's FF views only, one of each library, as signoff reads them.
set libraries [lsort [glob $platform/asap7sc7p5t_*_FF_nldm_2*.lib*]]
foreach lib $libraries {
  if {[string match *SRAM* $lib] || [string match *SIMPLE_RVT_FF_nldm_250407* $lib]} {
    continue
  }
  read_liberty $lib
}
read_liberty $platform/fakeram_256x128.lib
read_liberty $platform/fakeram7_256x32.lib
read_db $::env(NRUTX_DB)
set block [ord::get_db_block]

# The SPEF names its own divider, which read_spef must see before it reads the file.
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(NRUTX_SPEF)] 1]
read_spef $::env(NRUTX_SPEF)
sta::set_path_divider /

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set ::env(SIGNOFF_CORNER) FF
set ::env(SIGNOFF_ROLE) fast
set ::env(SIGNOFF_MODE) $mode
set ::env(NRUTX_ROOT) $root
read_sdc $root/constraints/nrutx_[string tolower $mode].sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation

# HOLD CELLS
set hold_pattern {^(hold[0-9]+|nrutx_shift_hold_[0-9]+|push_refusal_hold_[0-9]+)$}
set hold {}
foreach inst [$block getInsts] {
  if {[regexp $hold_pattern [$inst getName]]} {
    dict set hold [$inst getName] $inst
  }
}
if {[dict size $hold] == 0} {
  puts "hold_causes: FAIL: no hold cells in $::env(NRUTX_DB)"
  exit 1
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# STRINGS
# A string is walked back from its last cell, the one that drives no other
# hold cell. Its class is that of the last cell's sinks, as in
# scripts/report_hold_cells.tcl.
set strings {}
foreach {name inst} $hold {
  set kinds {}
  set chained 0
  foreach iterm [[output_net $inst] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set sink [$iterm getInst]
    if {[dict exists $hold [$sink getName]]} {
      set chained 1
    } elseif {[[$sink getMaster] isBlock]} {
      lappend kinds "SRAM input"
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend kinds "scan SI"
    } else {
      lappend kinds logic
    }
  }
  if {$chained} {
    continue
  }
  set class logic
  foreach kind {"scan SI" "SRAM input"} {
    if {$kind in $kinds} {
      set class $kind
      break
    }
  }
  set cells [list $name]
  set masters [list [[$inst getMaster] getName]]
  set current $inst
  while 1 {
    set source [driver [input_net $current]]
    if {$source eq "NULL" || ![dict exists $hold [[$source getInst] getName]]} {
      break
    }
    set current [$source getInst]
    set cells [linsert $cells 0 [$current getName]]
    set masters [linsert $masters 0 [[$current getMaster] getName]]
  }
  lappend strings [list $class $name [llength $cells] [join $masters ,]]
}

# SAMPLE
# Every string of two or more cells also joins the hold chain group, so the
# chains are sampled apart from the class of their end.
set file [open $out/strings.tsv w]
foreach entry $strings {
  puts $file [join $entry \t]
}
close $file
foreach group {"scan SI" "SRAM input" logic "hold chain"} {
  set members {}
  foreach entry [lsort -index 1 $strings] {
    lassign $entry class name length
    if {($group eq "hold chain" && $length > 1) || ($group ne "hold chain" && $class eq $group)} {
      lappend members $name
    }
  }
  set step [expr {max(1.0, [llength $members] / double($sample))}]
  for {set index 0.0} {int($index) < [llength $members]} {set index [expr {$index + $step}]} {
    dict set chosen [lindex $members [expr {int($index)}]] 1
  }
}

# WORST HOLD PATHS
# One JSON report a string, through the output of its last cell, in the
# order of the names written beside it.
set json $out/paths_[string tolower $mode].json
file delete $json
set names [open $out/paths_[string tolower $mode].txt w]
foreach name [dict keys $chosen] {
  puts $names $name
  report_checks -path_delay min -through [get_pins $name/Y] -format json >> $json
}
close $names
puts "hold_causes: $mode: [dict size $chosen] worst hold paths of [llength $strings] strings"

# SCAN HOPS
# Each chain flop's SI is traced back through buffers to the flop whose
# output drives it, and both CLK nets are compared.
if {$mode eq "FULL"} {
  set chain_flops {}
  set input [open $::env(NRUTX_CHAINS)]
  while {[gets $input line] >= 0} {
    set fields [regexp -inline -all {\S+} $line]
    if {[lindex $fields 1] eq "flop"} {
      dict set chain_flops [lindex $fields 2] [lindex $fields 0]
    }
  }
  close $input
  set file [open $out/scan_hops.tsv w]
  dict for {flop chain} $chain_flops {
    set inst [$block findInst $flop]
    if {$inst eq "NULL"} {
      puts "hold_causes: FAIL: chain flop $flop is not in the database"
      exit 1
    }
    set si [$inst findITerm SI]
    set net [$si getNet]
    set padding 0
    set source NULL
    while {$net ne "NULL"} {
      set source [driver $net]
      if {$source eq "NULL"} {
        break
      }
      set from [$source getInst]
      set master [[$from getMaster] getName]
      if {![regexp {^(BUF|HB)} $master]} {
        break
      }
      if {[dict exists $hold [$from getName]]} {
        incr padding
      }
      set net [input_net $from]
    }
    if {$source eq "NULL"} {
      puts $file [join [list $chain $flop - - [[[$inst findITerm CLK] getNet] getName] $padding] \t]
      continue
    }
    set launch [$source getInst]
    set clock_pin [$launch findITerm CLK]
    set launch_leaf [expr {$clock_pin eq "NULL" ? "-" : [[$clock_pin getNet] getName]}]
    puts $file [join [list $chain $flop [$launch getName] $launch_leaf [[[$inst findITerm CLK] getNet] getName] $padding] \t]
  }
  close $file
  puts "hold_causes: [dict size $chain_flops] scan hops written"
}
