# HOLD SLACK AS THE FLOW SEES IT
# Reads a routed database the way the flow's repair sessions do (both corners in one session, the
# flow's SDC, the routed SPEF read for each corner) and writes each timed endpoint's worst hold
# slack in each corner and over both, for scripts/hold_gap.py to set beside signoff's slack of the
# same database. Run through ORFS (make ... RUN_SCRIPT=scripts/hold_gap.tcl run), which loads
# the kit's Liberty for every corner.
#   NRUTX_GAP_DB    the database, NRUTX_GAP_SDC its SDC, NRUTX_GAP_SPEF its SPEF
#   NRUTX_GAP_OUT   the TSV to write: endpoint, scene, hold slack in ps
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(NRUTX_GAP_DB)
read_sdc $::env(NRUTX_GAP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(NRUTX_GAP_SPEF)
}
set out [open $::env(NRUTX_GAP_OUT) w]
set rows 0
foreach corner $::env(CORNERS) {
  set seen [dict create]
  foreach end [sta::find_timing_paths -path_delay min -scenes [sta::find_scene $corner] \
                 -group_path_count 10000000 -endpoint_path_count 1] {
    set pin [sta::get_full_name [$end pin]]
    if {[dict exists $seen $pin]} {
      continue
    }
    dict set seen $pin 1
    puts $out [format "%s\t%s\t%.2f" $pin $corner [expr {[$end slack] * 1e12}]]
    incr rows
  }
}
close $out
if {$rows == 0} {
  error "hold_gap: no timed endpoint found"
}
puts "hold_gap: $rows endpoint rows written to $::env(NRUTX_GAP_OUT)"
