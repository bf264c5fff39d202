source $::env(SCRIPTS_DIR)/load.tcl

# LOAD
set source $::env(NRUTX_ECO_BASE)
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source/6_final.odb
read_sdc $source/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source/6_final.spef
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
source $::env(NRUTX_ECO_POINT)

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

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc microns {value} {
  return [format %.2f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# SNAPSHOT
# Every instance, fill included, must keep its master, place and orientation.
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

# The incremental global route must see the edits as they are made, or the new nets get no guides.
global_route -start_incremental

# INSERTION POINT
# eco/eco_point.py proved by SAT that the mapped function joined at this net gives the changed
# registers the patched netlist's next state.
set point_driver [$block findInst $eco_point_driver]
if {$point_driver eq "NULL"} {
  error "symbols_refusal: the insertion net's driver $eco_point_driver is not in the database"
}
set point [[$point_driver findITerm $eco_point_pin] getNet]
set point_place [centre $point_driver]
set point_loads {}
foreach iterm [$point getITerms] {
  if {[$iterm isInputSignal]} {
    lappend point_loads $iterm
  }
}
if {[$point getBTerms] ne {}} {
  error "symbols_refusal: the insertion net [$point getName] reaches a port"
}
puts "symbols_refusal: insertion net [$point getName], driven by $eco_point_driver/$eco_point_pin at\
  ([microns [lindex $point_place 0]], [microns [lindex $point_place 1]]) um, [llength $point_loads] loads"

set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    dict set registers [register_base [$inst getName]] $inst
  }
}

# SPARES
# Free spares by kind, from their instance names (spare_NN_KIND or spare_NN_KIND_I).
set free [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_([a-z0-9]+)(?:_\d+)?$} [$inst getName] match cluster kind]} {
    dict lappend free $kind $inst
  }
}

set channel [open $::env(NRUTX_ECO_MAPPING)]
set mapping {}
foreach line [split [read $channel] \n] {
  set line [string trim [lindex [split $line #] 0]]
  if {$line ne ""} {
    lappend mapping $line
  }
}
close $channel

# Each mapped cell takes the free spare of its kind nearest the middle of what it connects to, and
# the last one also counts the insertion net's loads.
set outputs [dict create]
set used {}
set touched_inputs {}
set last [lindex [lindex $mapping end] 0]
foreach line $mapping {
  set name [lindex $line 0]
  set kind [lindex $line 1]
  set master [lindex $line 2]
  set sources [dict create]
  set points {}
  foreach connection [lrange $line 3 end] {
    lassign [split $connection =] pin signal
    if {$signal eq "point"} {
      set net $point
      lappend points $point_place
    } elseif {[string match cell:* $signal]} {
      set spare [dict get $outputs [string range $signal 5 end]]
      set net [[$spare findITerm Y] getNet]
      lappend points [centre $spare]
    } elseif {[string match register:* $signal]} {
      set register [dict get $registers [string range $signal 9 end]]
      set net [[$register findITerm QN] getNet]
      lappend points [centre $register]
    } else {
      error "symbols_refusal: cannot read the signal $signal of $name"
    }
    dict set sources $pin $net
  }
  if {$name eq $last} {
    foreach iterm $point_loads {
      lappend points [centre [$iterm getInst]]
    }
  }
  set sum_x 0
  set sum_y 0
  foreach place $points {
    incr sum_x [lindex $place 0]
    incr sum_y [lindex $place 1]
  }
  set middle [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  set best NULL
  foreach spare [dict get $free $kind] {
    if {$spare in $used || ![string match ${master}_* [[$spare getMaster] getName]]} {
      continue
    }
    if {$best eq "NULL" || [distance [centre $spare] $middle] < [distance [centre $best] $middle]} {
      set best $spare
    }
  }
  if {$best eq "NULL"} {
    error "symbols_refusal: no free $kind spare left for $name"
  }
  lappend used $best
  dict set outputs $name $best

  # OpenROAD refuses to rewire a dont_touch instance or net, so the flag is cleared on the spare and
  # its tie net while they are rewired, and set again below.
  $best setDoNotTouch 0
  dict for {pin net} $sources {
    set iterm [$best findITerm $pin]
    set tie [$iterm getNet]
    if {$tie eq "NULL" || ![regexp {^spare_\d+_(low|high)$} [$tie getName]]} {
      error "symbols_refusal: [$best getName]/$pin is not on its cluster's tie net"
    }
    $tie setDoNotTouch 0
    lappend touched_inputs $tie
    $iterm disconnect
    $iterm connect $net
  }
  set output [odb::dbNet_create $block symbols_refusal_$name]
  [$best findITerm Y] connect $output
  puts [format "symbols_refusal: %-12s %-6s %-18s %7s um from the middle of its connections, %7s um from the insertion point" \
    $name $kind [$best getName] [microns [distance [centre $best] $middle]] [microns [distance [centre $best] $point_place]]]
}

# The insertion net's loads move to the last mapped cell's output.
set joined [[[dict get $outputs $last] findITerm Y] getNet]
foreach iterm $point_loads {
  $iterm disconnect
  $iterm connect $joined
}
foreach spare $used {
  $spare setDoNotTouch 1
}
foreach tie $touched_inputs {
  $tie setDoNotTouch 1
}

# CELLS UNCHANGED
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $instances_before $name] || [dict get $instances_before $name] ne $now} {
    error "symbols_refusal: instance $name was added, moved or resized"
  }
}
if {[dict size $instances_before] != [llength [$block getInsts]]} {
  error "symbols_refusal: an instance was removed"
}

# TIMING OF THE NEW LOGIC
# Placement estimates, since the new nets have no wires yet; sign-off times the routed result.
estimate_parasitics -placement
foreach name $eco_changed_registers {
  set pin [get_pins [[dict get $registers $name] getName]/D]
  puts [format "symbols_refusal: %s D: setup %.1f ps, hold %.1f ps (placement estimate)" $name \
    [get_property $pin slack_max] [get_property $pin slack_min]]
}
set used_names [lmap spare $used {$spare getName}]
report_checks -path_delay max -through [get_pins -of_objects [get_cells $used_names]] \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -through [get_pins -of_objects [get_cells $used_names]] -digits 1

# TOUCHED NETS
# Only the nets whose pins changed lose their wires and are routed again.
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [connections $net]} {
    lappend touched $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "symbols_refusal: [llength $touched] nets to route: [lsort $touched]"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_symbols_refusal.rpt

# DETAILED ROUTE
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_symbols_refusal_drc.rpt -verbose 1]
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args
puts "symbols_refusal: [detailed_route_num_drvs] violations left by the router"
foreach name $touched {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    error "symbols_refusal: $name has no wire after the detailed route"
  }
}
puts "symbols_refusal: [check_antennas] antenna violations"

# RESULTS
# The list of used spares is a hand-off view, read by the spare report and the spare list view.
set channel [open $::env(RESULTS_DIR)/nrutx_spares_used.txt w]
puts $channel "# Generated by eco/symbols_refusal/symbols_refusal.tcl from the ECO database of nrutx. Do not edit."
puts $channel [format "# %-20s %-24s %-7s %s" instance master cluster kind]
foreach spare [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $used] {
  regexp {^spare_(\d+)_([a-z0-9]+)(?:_\d+)?$} [$spare getName] match cluster kind
  puts $channel [format "  %-20s %-24s %-7s %s" [$spare getName] [[$spare getMaster] getName] $cluster $kind]
}
close $channel
set channel [open $::env(REPORTS_DIR)/symbols_refusal_changes.txt w]
puts $channel "insertion_net [$point getName]"
puts $channel "spares_used [llength $used]"
puts $channel "rerouted_planned [llength $touched]"
foreach name [lsort $touched] {
  puts $channel "rerouted_net $name"
}
close $channel
file copy -force $source/nrutx_scan_chains.txt $::env(RESULTS_DIR)/nrutx_scan_chains.txt
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $source/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
