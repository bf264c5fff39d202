# Usage: NRUTX_DB=FILE NRUTX_BROKEN_DB=FILE NRUTX_BREAK=slvt|skew|sram openroad -exit tests/own/break_physical.tcl
read_db $::env(NRUTX_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# A third of the cells swapped to SLVT, or the latest clk_core sink, or the
# latest SRAM, clocked through sixteen more buffers
if {$::env(NRUTX_BREAK) eq "slvt"} {
  set swapped 0
  set cells [llength [$block getInsts]]
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(L|R)$} $name _ASAP7_75t_SL twin]} {
      continue
    }
    set master [$db findMaster $twin]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
      incr swapped
    }
    if {$swapped > $cells / 3} {
      break
    }
  }
  puts "break_physical: $swapped cells swapped to SLVT"
} else {
  # The clk_core sink with the latest clock arrival, a register or an SRAM
  # (or an SRAM alone), is made later still.
  set platform /opt/orfs/flow/platforms/asap7
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*]] {
    if {![string match *SRAM* $lib]} {
      read_liberty $lib
    }
  }
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
  set ::env(NRUTX_ROOT) [file normalize [file join [file dirname [info script]] ../..]]
  read_sdc $::env(NRUTX_ROOT)/constraints/nrutx_full.sdc
  set_propagated_clock [all_clocks]
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set latest -1e30
  set clock ""
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$::env(NRUTX_BREAK) eq "sram" && ![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    if {$arrival ne "" && $arrival > $latest} {
      set latest $arrival
      set clock [sta::sta_to_db_pin $pin]
    }
  }
  if {$clock eq "" || $clock eq "NULL"} {
    error "no clk_core sink found"
  }
  set target [$clock getInst]

  set buffer [$db findMaster BUFx2_ASAP7_75t_L]
  set net [$clock getNet]
  $clock disconnect
  lassign [$target getLocation] x y
  for {set stage 0} {$stage < 16} {incr stage} {
    set delay [odb::dbInst_create $block $buffer "break_physical_$stage"]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $net
    set net [odb::dbNet_create $block "break_physical_net_$stage"]
    [$delay findITerm Y] connect $net
  }
  $clock connect $net
  puts [format "break_physical: %s, clocked at %.1f ps, now through 16 more buffers" [$target getName] $latest]
}
write_db $::env(NRUTX_BROKEN_DB)
