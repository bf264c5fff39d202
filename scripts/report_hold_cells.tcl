# Usage: NRUTX_DB=FILE [NRUTX_HOLD_MAX=N NRUTX_HOLD_SCAN_MAX=N] openroad -no_init -no_splash -exit scripts/report_hold_cells.tcl
set bounded [expr {[info exists ::env(NRUTX_HOLD_MAX)] || [info exists ::env(NRUTX_HOLD_SCAN_MAX)]}]

if {![info exists ::env(NRUTX_DB)] || ![file readable $::env(NRUTX_DB)]} {
  puts "report_hold_cells: FAIL: set NRUTX_DB to a readable database"
  exit 1
}
set database [file normalize $::env(NRUTX_DB)]
if {[catch {read_db $database} message] || [ord::get_db_block] eq "NULL"} {
  puts "report_hold_cells: FAIL: cannot read $database: $message"
  exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "report_hold_cells: $::env(NRUTX_DB)"

# HOLD CELLS BY NAME
# repair_timing names its buffers hold<N>, the closure stage's SHIFT delay
# buffers are nrutx_shift_hold_<N>, its delay cells at hold endpoints
# nrutx_eco_hold_<N>, and the push refusal ECO's are push_refusal_hold_<N>.
set patterns {
  repair_timing {^hold[0-9]+$}
  shift_closure {^nrutx_shift_hold_[0-9]+$}
  closure_hold  {^nrutx_eco_hold_[0-9]+$}
  push_refusal  {^push_refusal_hold_[0-9]+$}
}
set hold [dict create]
dict for {source pattern} $patterns {
  set found($source) 0
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict for {source pattern} $patterns {
    if {[regexp $pattern $name]} {
      dict set hold $name $inst
      incr found($source)
      break
    }
  }
}
dict for {source pattern} $patterns {
  puts [format "%-14s %-30s %6d cells" $source $pattern $found($source)]
}

# SINKS OF EACH HOLD CELL
# A hold cell with no output net or no sink is reported as logic, since it
# ends nowhere a hold check is made.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set fanout_above_one 0
set mixed 0
foreach {name inst} $hold {
  set next($name) {}
  set kinds {}
  set net [output_net $inst]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      set master [$sink getMaster]
      if {[dict exists $hold [$sink getName]]} {
        lappend next($name) [$sink getName]
      } elseif {[$master isBlock]} {
        lappend kinds "SRAM input"
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        lappend kinds "scan SI"
      } else {
        lappend kinds logic
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      lappend kinds logic
    }
  }
  if {[llength $kinds] + [llength $next($name)] > 1} {
    incr fanout_above_one
  }
  set kinds [lsort -unique $kinds]
  if {[llength $kinds] > 1} {
    incr mixed
  }
  if {[llength $next($name)] > 0} {
    set class($name) "hold chain"
  } elseif {"scan SI" in $kinds} {
    set class($name) "scan SI"
  } elseif {"SRAM input" in $kinds} {
    set class($name) "SRAM input"
  } else {
    set class($name) logic
  }
}

# END OF EACH STRING
# A chain cell takes the class of the cell that ends its string. Where a
# string forks, the first class in the table order wins.
set order {"scan SI" "hold chain" "SRAM input" logic}
proc string_end {name} {
  if {[info exists ::end($name)]} {
    return $::end($name)
  }
  set ::end($name) logic
  if {$::class($name) ne "hold chain"} {
    set ::end($name) $::class($name)
    return $::end($name)
  }
  set best logic
  foreach following $::next($name) {
    set reached [string_end $following]
    if {[lsearch $::order $reached] < [lsearch $::order $best]} {
      set best $reached
    }
  }
  set ::end($name) $best
  return $best
}

# Strings start at a hold cell that no other hold cell drives.
set driven {}
foreach {name inst} $hold {
  foreach following $next($name) {
    dict set driven $following 1
  }
}
set lengths [dict create]
proc string_length {name} {
  set longest 0
  foreach following $::next($name) {
    set longest [expr {max($longest, [string_length $following])}]
  }
  return [expr {$longest + 1}]
}
foreach {name inst} $hold {
  if {![dict exists $driven $name]} {
    dict incr lengths [string_length $name]
  }
}

# TABLE BY CLASS
proc count_of {table key} {
  return [expr {[dict exists $table $key] ? [dict get $table $key] : 0}]
}
set cells {}
set areas {}
set masters {}
set chain_ends {}
foreach name [dict keys $hold] {
  set inst [dict get $hold $name]
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  set row $class($name)
  dict incr cells $row
  dict set areas $row [expr {[count_of $areas $row] + $area}]
  dict incr masters $row,[$master getName]
  if {$row eq "hold chain"} {
    dict incr chain_ends [string_end $name]
  }
}

puts ""
puts [format "%-12s %6s %10s  %s" class cells "area um2" masters]
set total 0
set total_area 0.0
foreach row $order {
  set count [count_of $cells $row]
  set area [count_of $areas $row]
  set list {}
  foreach key [lsort [dict keys $masters $row,*]] {
    lappend list "[lindex [split $key ,] 1] [dict get $masters $key]"
  }
  puts [format "%-12s %6d %10.2f  %s" $row $count $area [join $list ", "]]
  incr total $count
  set total_area [expr {$total_area + $area}]
}
puts [format "%-12s %6d %10.2f" total $total $total_area]
puts ""

set to_scan 0
foreach row {"scan SI" "SRAM input" logic} {
  set count [count_of $chain_ends $row]
  puts [format "hold chain cells whose string ends at %s: %d" $row $count]
  if {$row eq "scan SI"} {
    set to_scan $count
  }
}
set strings 0
set described {}
foreach length [lsort -integer [dict keys $lengths]] {
  incr strings [dict get $lengths $length]
  lappend described "$length: [dict get $lengths $length]"
}
puts "strings of hold cells: $strings, by length in cells ([join $described {, }])"
puts "hold cells driving more than one sink: $fanout_above_one, reaching more than one class: $mixed"

# BOUNDS
if {!$bounded} {
  exit 0
}
foreach bound {NRUTX_HOLD_MAX NRUTX_HOLD_SCAN_MAX} {
  if {[info exists ::env($bound)] && ![string is integer -strict $::env($bound)]} {
    puts "report_hold_cells: FAIL: $bound is not a whole number"
    exit 1
  }
}
set failures 0
if {$total == 0} {
  puts "hold cells: no instance matches any hold cell name pattern FAIL"
  exit 1
}
if {[info exists ::env(NRUTX_HOLD_MAX)]} {
  set ok [expr {$total <= $::env(NRUTX_HOLD_MAX)}]
  puts "hold cells: $total (limit $::env(NRUTX_HOLD_MAX)) [expr {$ok ? {PASS} : {FAIL}}]"
  incr failures [expr {!$ok}]
}

# The scan bound counts every cell on a string to an SI pin, chain cells included.
if {[info exists ::env(NRUTX_HOLD_SCAN_MAX)]} {
  set scan [expr {[count_of $cells "scan SI"] + $to_scan}]
  set ok [expr {$scan <= $::env(NRUTX_HOLD_SCAN_MAX)}]
  puts "hold cells on strings to scan SI pins: $scan (limit $::env(NRUTX_HOLD_SCAN_MAX)) [expr {$ok ? {PASS} : {FAIL}}]"
  incr failures [expr {!$ok}]
}
if {$failures > 0} {
  puts "report_hold_cells: $failures FAIL"
  exit 1
}
puts "report_hold_cells: PASS"
exit 0
