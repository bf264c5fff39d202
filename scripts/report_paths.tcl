# Usage: [NRUTX_DB=FILE] [NRUTX_PATHS=FOLDER] [NRUTX_PATH_CELLS=PATTERN] openroad -no_init -exit scripts/report_paths.tcl
set root [file normalize [file join [file dirname [info script]] ..]]
set platform /opt/orfs/flow/platforms/asap7
set database $root/build/flow/results/asap7/nrutx/eco/6_final.odb
if {[info exists ::env(NRUTX_DB)]} {
  set database [file normalize $::env(NRUTX_DB)]
}

# One session a mode, because sourcing one mode's SDC over another leaves its exceptions in place.
if {![info exists ::env(NRUTX_MODE)]} {
  set threads [expr {[info exists ::env(NRUTX_THREADS)] ? $::env(NRUTX_THREADS) : 4}]
  set failed {}
  foreach mode {FULL ECO SHIFT} {
    set ::env(NRUTX_MODE) $mode
    if {[catch {exec openroad -no_init -no_splash -threads $threads -exit [info script] >@stdout 2>@stderr}]} {
      lappend failed $mode
    }
  }
  if {[llength $failed] > 0} {
    puts "report_paths: FAIL in $failed"
    exit 1
  }
  exit 0
}
set mode $::env(NRUTX_MODE)
set folder $root/build/report_paths
if {[info exists ::env(NRUTX_PATHS)]} {
  set folder [file normalize $::env(NRUTX_PATHS)]
}
set record $folder/[string tolower $mode].txt
file delete $record

# SLOW CORNER
source $platform/liberty_suppressions.tcl
set libraries [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*]]
if {[llength $libraries] == 0} {
  puts "report_paths: FAIL: no SS Liberty in $platform/lib/NLDM"
  exit 1
}
foreach lib $libraries {
  if {![string match *SRAM* $lib]} {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

read_db $database
read_spef [file rootname $database].spef

# Port budgets count from the mean clock arrival of the built tree.
set ::clock_tree_built 1
set ::env(NRUTX_ROOT) $root
set sdc constraints/nrutx_[string tolower $mode].sdc
read_sdc $root/$sdc
set_propagated_clock [all_clocks]

# In SHIFT scan_en holds the clk_cfg gate's test enable at 1, and OpenSTA then passes no rising
# edge through the gate: clk_cfg started at the gate without the tree ahead of it, which read
# -80.9 ps of hold out of the clk_cfg registers in r10. The gate is open in SHIFT for either value,
# since its enable register holds 1 in test mode, and its clock arc is the same, so the test enable
# is set to 0 at the gate's pin alone; scan_en stays at 1 everywhere else.
if {$mode eq "SHIFT"} {
  set_case_analysis 0 [get_pins u_clocks.u_cfg_gate.u_cell/SE]
}

# OUTPUT
# The record names the database from the flow's work folder, as it sits under build/.
set report ""
proc emit {text} {
  puts $text
  append ::report $text "\n"
}
regsub {^.*/(flow/results/)} $database {\1} database_name
emit "nrutx $mode at SS: $database_name with its SPEF, ../$sdc"
sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 1

set summary {}
proc worst {label delay args} {
  set check [dict get {max setup min hold} $delay]
  set ends [find_timing_paths -path_delay $delay -sort_by_slack {*}$args]
  if {[llength $ends] == 0} {
    lappend ::summary [format "%-6s %-32s %-5s  no path" $::mode $label $check]
    return
  }
  set end [lindex $ends 0]
  sta::redirect_string_begin
  sta::report_path_end $end
  set text [sta::redirect_string_end]
  emit "\n$label, $check\n[string trimright $text]"
  lappend ::summary [format "%-6s %-32s %-5s %9.1f ps  %s -> %s" $::mode $label $check [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

# REGISTERS
# clk_core also reaches the registers behind the clk_cfg gate, so they are taken out of its set.
set cfg_registers [all_registers -clock clk_cfg -cells]
set cfg_names {}
foreach register $cfg_registers {
  dict set cfg_names [get_full_name $register] 1
}
set core_registers {}
foreach register [all_registers -clock clk_core -cells] {
  if {![dict exists $cfg_names [get_full_name $register]]} {
    lappend core_registers $register
  }
}
set registers [all_registers -cells]

foreach delay {max min} {
  worst "clk_core register to register" $delay -from $core_registers -to $core_registers
  worst "into clk_cfg registers" $delay -from $registers -to $cfg_registers
  worst "out of clk_cfg registers" $delay -from $cfg_registers -to $registers
}

# PORTS
# The resets, mode_eco and test_mode enter through synchronizers or are held by case analysis, so
# they are reported apart from the interface that they sit beside.
set static_names {rst_n s_axi_aresetn dfe_rst_n mode_eco test_mode}
foreach prefix {lbt_ pusch_ s_axi_ grant_ cfg_ dfe_ scan_} {
  set inputs {}
  set outputs {}
  foreach port [get_ports ${prefix}*] {
    if {[get_full_name $port] in $static_names} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  foreach delay {max min} {
    if {[llength $inputs] > 0} {
      worst "${prefix}* inputs" $delay -from $inputs
    }
    if {[llength $outputs] > 0} {
      worst "${prefix}* outputs" $delay -to $outputs
    }
  }
}
foreach delay {max min} {
  worst "resets and mode inputs" $delay -from [get_ports $static_names]
}

# CROSSINGS
# Hold is false on every crossing, so only the bounds are reported. The source that clk_core
# does not follow is asynchronous to it.
set crossings {clk_core clk_dfe clk_dfe clk_core}
foreach source [dict get {FULL clk_sr ECO clk_pll SHIFT {clk_pll clk_sr}} $mode] {
  lappend crossings $source clk_core clk_core $source
}
foreach {from to} $crossings {
  worst "$from to $to" max -from [get_clocks $from] -to [get_clocks $to]
}

# ECO LOGIC
# NRUTX_PATH_CELLS names the cells of a functional ECO, whose worst paths through them are reported.
if {[info exists ::env(NRUTX_PATH_CELLS)]} {
  set eco_cells [get_cells -quiet $::env(NRUTX_PATH_CELLS)]
  if {[llength $eco_cells] == 0} {
    puts "report_paths: FAIL: no cell matches $::env(NRUTX_PATH_CELLS)"
    exit 1
  }
  set eco_pins [get_pins -of_objects $eco_cells -filter "direction == output"]
  foreach delay {max min} {
    worst "through $::env(NRUTX_PATH_CELLS)" $delay -through $eco_pins
  }
}

# SCAN SHIFT AND EVERYTHING ELSE
set scan_endpoints [concat [get_pins */SI] [all_registers -level_sensitive -data_pins] [get_ports scan_out*]]
foreach delay {max min} {
  worst "scan shift" $delay -to $scan_endpoints
  worst "every path" $delay
}

emit "\nSUMMARY"
foreach line $summary {
  emit $line
}

file mkdir [file dirname $record]
set channel [open $record w]
puts -nonewline $channel $report
close $channel
