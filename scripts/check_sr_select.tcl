# Usage: [NRUTX_DB=FILE] [NRUTX_THREADS=N] openroad -no_init -no_splash -exit scripts/check_sr_select.tcl
set root [file normalize [file join [file dirname [info script]] ..]]
set platform /opt/orfs/flow/platforms/asap7
set database $root/build/flow/results/asap7/nrutx/eco/6_final.odb
if {[info exists ::env(NRUTX_DB)]} {
  set database [file normalize $::env(NRUTX_DB)]
}
set spef [file rootname $database].spef

# One session a mode, because sourcing one mode's SDC over another leaves its exceptions in place.
if {![info exists ::env(NRUTX_MODE)]} {
  set threads [expr {[info exists ::env(NRUTX_THREADS)] ? $::env(NRUTX_THREADS) : 2}]
  set failed {}
  foreach mode {FULL ECO SHIFT} {
    set ::env(NRUTX_MODE) $mode
    if {[catch {exec openroad -no_init -no_splash -threads $threads -exit [info script] >@stdout 2>@stderr}]} {
      lappend failed $mode
    }
  }
  if {[llength $failed] > 0} {
    puts "check_sr_select: FAIL in $failed"
    exit 1
  }
  puts "check_sr_select: PASS in FULL ECO SHIFT"
  exit 0
}
set mode $::env(NRUTX_MODE)

set failures 0
proc result {passed text} {
  puts "check_sr_select: $::mode [expr {$passed ? "ok  " : "FAIL"}] $text"
  if {!$passed} {
    incr ::failures
  }
}
proc give_up {text} {
  puts "check_sr_select: $::mode FAIL $text"
  exit 1
}

# SLOW CORNER
foreach file [list $database $spef] {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
}
source $platform/liberty_suppressions.tcl
set libraries [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*]]
if {[llength $libraries] == 0} {
  give_up "no SS Liberty in $platform/lib/NLDM"
}
foreach lib $libraries {
  if {![string match *SRAM* $lib]} {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
if {[catch {read_db $database} message] || [ord::get_db_block] eq "NULL"} {
  give_up "cannot read $database: $message"
}
if {[catch {read_spef $spef} message]} {
  give_up "cannot read $spef: $message"
}

set ::clock_tree_built 1
set ::env(NRUTX_ROOT) $root
read_sdc $root/constraints/nrutx_[string tolower $mode].sdc
set_propagated_clock [all_clocks]
puts "check_sr_select: $mode at SS on $database"

# REGISTERS
# Synthesis keeps each RTL register's name before a $ suffix, which its tie cells share.
proc register {name} {
  set found {}
  foreach cell [get_cells -quiet "$name\$*"] {
    if {[llength [get_pins -quiet -of_objects $cell -filter "name == CLK"]] == 1} {
      lappend found $cell
    }
  }
  if {[llength $found] != 1} {
    give_up "[llength $found] registers named $name"
  }
  return [lindex $found 0]
}
proc output {register} {
  return [get_pins -of_objects $register -filter "direction == output"]
}
proc data {register} {
  return [get_pins -of_objects $register -filter "name == D"]
}

set sr_enable   [register u_clocks.sr_enable]
set pll_enable  [register u_clocks.pll_enable]
set select_eco  [register u_clocks.select_eco]
set core_rst    [register u_clocks.core_rst_reg]
set sr_stage0   [register u_clocks.u_sr_run_sync.stage0]
set sr_stage1   [register u_clocks.u_sr_run_sync.stage1]
set pll_stage0  [register u_clocks.u_pll_run_sync.stage0]
set pll_stage1  [register u_clocks.u_pll_run_sync.stage1]

# The register that drives a pin through buffers and inverters alone, or nothing.
proc driving_register {pin} {
  while 1 {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength [get_pins -quiet -of_objects $cell -filter "name == CLK"]] == 1} {
      return $cell
    }
    if {[llength $inputs] != 1 || ![regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
      return ""
    }
    set pin $inputs
  }
}
proc driven_by {pin register} {
  set driver [driving_register [get_pins $pin]]
  set passed [expr {$driver ne "" && [get_full_name $driver] eq [get_full_name $register]}]
  result $passed "$pin is driven by [expr {$driver eq "" ? "logic" : [get_full_name $driver]}][expr {$passed ? "" : ", expected [get_full_name $register]"}]"
}

# The pins that a pin reaches through buffers and inverters.
proc reading_pins {pin} {
  set found {}
  set net [get_nets -of_objects $pin]
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set repeater [expr {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]] && [llength $outputs] == 1}]
    if {$repeater && [llength [get_nets -quiet -of_objects $outputs]] == 1} {
      lappend found {*}[reading_pins $outputs]
    } else {
      lappend found [get_full_name $load]
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    lappend found [get_full_name $port]
  }
  return $found
}

# STRUCTURE
# The select and the run synchronizers take the enable registers that drive the switch cell.
if {$mode eq "FULL"} {
  driven_by u_clocks.u_switch.u_cell/B2 $sr_enable
  driven_by u_clocks.u_switch.u_cell/A2 $pll_enable
  foreach {enable stage0 stage1} [list $sr_enable $sr_stage0 $sr_stage1 $pll_enable $pll_stage0 $pll_stage1] {
    driven_by [get_full_name [data $stage0]] $enable
    set readers [reading_pins [output $stage0]]
    set passed [expr {$readers eq [list [get_full_name [data $stage1]]]}]
    result $passed "[get_full_name $stage0] feeds [expr {$readers eq "" ? "nothing" : [join $readers]}][expr {$passed ? "" : ", expected its second stage alone"}]"
    set clocks {}
    foreach stage [list $stage0 $stage1] {
      lappend clocks [lsort [get_full_name [get_property [get_pins -of_objects $stage -filter "name == CLK"] clocks]]]
    }
    result [expr {$clocks eq {clk_core clk_core}}] "[get_full_name $stage0] and its second stage are clocked by [join $clocks { and }]"
  }
}

# PATHS
# Each path's report is checked for its launching and capturing edges and for the kind of bound.
proc path {delay from to} {
  set ends [find_timing_paths -path_delay $delay -from $from -to [data $to]]
  if {[llength $ends] == 0} {
    return ""
  }
  sta::redirect_string_begin
  sta::report_path_end [lindex $ends 0]
  return [list [get_property [lindex $ends 0] slack] [sta::redirect_string_end]]
}
proc bounded {from to bound launch capture} {
  set label "[get_full_name $from] to [get_full_name $to]"
  set checks [expr {$bound eq "max_delay" ? {max} : {max min}}]
  foreach delay $checks {
    set found [path $delay $from $to]
    if {$found eq ""} {
      result 0 "$label: no [dict get {max setup min hold} $delay] path"
      continue
    }
    lassign $found slack text
    set launched [regexp "Startpoint: \[^\n\]*\n\[^\n\]*clocked by $launch\\)" $text]
    set captured [regexp "Endpoint: \[^\n\]*\n\[^\n\]*rising edge-triggered flip-flop clocked by $capture\\)" $text]
    set limited [expr {$bound ne "max_delay" || [regexp {\s1000\.00\s+max_delay} $text]}]
    result [expr {$launched && $captured && $limited && $slack >= 0.0}] \
      [format "%s: %s slack %.1f ps, %s from %s into %s" $label [dict get {max setup min hold} $delay] $slack \
        [expr {$bound eq "max_delay" ? "1 ns maximum delay" : "clock"}] $launch $capture]
  }
}

# In FULL and SHIFT clk_sr is foreign to clk_core, in ECO clk_pll is. sr_enable and pll_enable
# change on their source's falling edge (a primed clock in the report).
switch $mode {
  FULL {
    bounded $sr_enable $select_eco max_delay clk_sr' clk_core
    bounded $sr_enable $sr_stage0 max_delay clk_sr' clk_core
  }
  ECO {
    bounded $sr_enable $select_eco clock clk_sr' clk_core
    bounded $pll_enable $pll_stage0 max_delay clk_pll' clk_core
  }
  SHIFT {
    bounded $sr_enable $select_eco max_delay clk_sr' clk_core
    bounded $sr_enable $sr_stage0 max_delay clk_sr' clk_core
    bounded $pll_enable $pll_stage0 max_delay clk_pll' clk_core
  }
}

# CORE_RST GATE
# select_eco may take sr_enable only while core_rst is high. Holding the register's output at
# core_rst low must cut the path, and must leave the synchronizer's path alone.
set core_rst_pin [output $core_rst]
if {[llength $core_rst_pin] != 1} {
  give_up "[get_full_name $core_rst] has [llength $core_rst_pin] outputs"
}
set low [expr {[get_property $core_rst_pin lib_pin_name] eq "QN" ? 1 : 0}]
set_case_analysis $low $core_rst_pin
result [expr {[path max $sr_enable $select_eco] eq ""}] \
  "[get_full_name $sr_enable] to [get_full_name $select_eco]: [expr {[path max $sr_enable $select_eco] eq "" ? "no" : "a"}] path with core_rst low"
result [expr {[path max $sr_enable $sr_stage0] ne ""}] \
  "[get_full_name $sr_enable] to [get_full_name $sr_stage0]: [expr {[path max $sr_enable $sr_stage0] ne "" ? "a" : "no"}] path with core_rst low"
unset_case_analysis $core_rst_pin

if {$failures > 0} {
  puts "check_sr_select: $mode FAIL, $failures failed"
  exit 1
}
puts "check_sr_select: $mode PASS"
