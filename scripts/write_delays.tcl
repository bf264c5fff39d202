set platform /opt/orfs/flow/platforms/asap7
set libraries $platform/lib/NLDM

# LIBERTY
# The cell delays come from one corner, SS (slow) by default.
set corner SS
if {[info exists ::env(NRUTX_CORNER)]} {
  set corner $::env(NRUTX_CORNER)
}
set kinds {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
  SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz}
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach kind $kinds {
    read_liberty $libraries/asap7sc7p5t_[format $kind $vt $corner]
  }
}
read_liberty $libraries/fakeram_256x128.lib
read_liberty $libraries/fakeram7_256x32.lib

# DATABASE AND PARASITICS
read_db $::env(NRUTX_DB)
if {[info exists ::env(NRUTX_SPEF)] && $::env(NRUTX_SPEF) ne ""} {
  read_spef $::env(NRUTX_SPEF)
  puts "nrutx delays: parasitics from $::env(NRUTX_SPEF)"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "nrutx delays: parasitics estimated from placement"
}

# VIEWS
# The netlist is written only when the flow has not written its own.
if {[info exists ::env(NRUTX_NETLIST_OUT)] && $::env(NRUTX_NETLIST_OUT) ne ""} {
  write_verilog $::env(NRUTX_NETLIST_OUT)
}
write_sdf -divider . -digits 4 -no_timestamp $::env(NRUTX_SDF_OUT)
puts "nrutx delays: $corner corner written to $::env(NRUTX_SDF_OUT)"
