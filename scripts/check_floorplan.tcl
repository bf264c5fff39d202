set root [file normalize [file join [file dirname [info script]] ..]]
set database [expr {[info exists ::env(NRUTX_CHECK_DB)] ? $::env(NRUTX_CHECK_DB) :
  "$root/build/flow/results/asap7/nrutx/base/3_place.odb"}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]

set failed [dict create]
set passes 0
proc fail {rule message} {
  puts "FAIL $rule: $message"
  dict incr ::failed $rule
}
proc expect {rule condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    fail $rule $message
  }
}
# A rule, or a group of rules, passes when none of them has failed.
proc pass {rules message} {
  foreach rule $rules {
    if {[dict exists $::failed $rule]} {
      return
    }
  }
  puts "ok   [lindex $rules 0]: $message"
  incr ::passes
}
proc finish {} {
  puts "check_floorplan: $::passes passed, [tcl::mathop::+ 0 {*}[dict values $::failed]] failed"
  exit [expr {[dict size $::failed] > 0}]
}

# FLOW SETTINGS
set settings [dict create]
set config [open "$root/flow/config.mk"]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*:?=\s*([^$#]*?)\s*(#.*)?$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
foreach name {NRUTX_UTILIZATION NRUTX_ASPECT NRUTX_NOTCH_WIDTH NRUTX_NOTCH_HEIGHT NRUTX_CORE_MARGIN
              NRUTX_SCAN_CHAINS MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  if {![dict exists $settings $name]} {
    fail settings "flow/config.mk does not set $name"
    finish
  }
  set ::env($name) [dict get $settings $name]
}

# DATABASE AND CLOCKS
# The flow constraints decide which registers belong to clk_core, so the slow views are read as well.
if {![file exists $database]} {
  fail database "$database does not exist"
  finish
}
suppress_message STA 1212
set ::env(NRUTX_ROOT) $root
set lib_dir $flow_home/platforms/asap7/lib/NLDM
set libraries [lsearch -all -inline -not [glob -nocomplain $lib_dir/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_*.lib*] *FAKE*]
set views [list {*}$libraries $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_256x32.lib]
if {$libraries eq {} || [catch {
  foreach library $views {
    read_liberty $library
  }
  read_db $database
  read_sdc $root/constraints/nrutx_flow.sdc
  set cfg_registers [lmap cell [all_registers -clock clk_cfg -cells] {[sta::sta_to_db_inst $cell] getName}]
  set core_registers {}
  foreach cell [all_registers -clock clk_core -cells] {
    set name [[sta::sta_to_db_inst $cell] getName]
    if {$name ni $cfg_registers} {
      lappend core_registers $name
    }
  }
} error]} {
  set cause [expr {$libraries eq {} ? "no Liberty files in $lib_dir" : $error}]
  fail database "the views, $database or the flow constraints cannot be read: $cause"
  finish
}
source "$root/flow/geometry.tcl"
nrutx_geometry
foreach name {die_x die_y width height notch_x notch_y notch_w notch_h margin core_llx core_lly core_urx core_ury} {
  set $name $::nrutx($name)
}
set die_urx [expr {$die_x + $width}]
set die_ury [expr {$die_y + $height}]
set keepout_box [list [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] $die_urx $die_ury]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc um {value} {
  return [expr {$value / double($::nrutx(dbu))}]
}
proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc box_um {box} {
  return [lmap value [corners $box] {um $value}]
}
proc overlaps {first second} {
  lassign $first x1 y1 x2 y2
  lassign $second left bottom right top
  return [expr {$left < $x2 && $right > $x1 && $bottom < $y2 && $top > $y1}]
}
# True when a box reaches from a corner at x y or further southwest up to the die's northeast corner.
proc covers {box x y} {
  lassign [box_um $box] x1 y1 x2 y2
  return [expr {$x1 <= $x + 1e-3 && $y1 <= $y + 1e-3 && $x2 >= $::die_urx - 1e-3 && $y2 >= $::die_ury - 1e-3}]
}

# OUTLINE
set aspect [expr {$width / $height}]
expect outline {abs($aspect - $::env(NRUTX_ASPECT)) <= 1e-6} \
  [format "die %.3f x %.3f um is %.5f:1, not %s:1" $width $height $aspect $::env(NRUTX_ASPECT)]
pass outline [format "die %.3f x %.3f um, notch %.3f x %.3f um, L %.1f um2" $width $height $notch_w $notch_h $::nrutx(l_area)]

# UTILIZATION OVER THE L
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
set placed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  if {[$inst isPlaced]} {
    lappend cells $inst
  }
  if {![$master isEndCap] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
    incr placed_cells [$inst isPlaced]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $::nrutx(l_area)}]
set target $::env(NRUTX_UTILIZATION)
set ceiling [expr {$placed_cells > 0 ? $target + 8.0 : $target + 1.0}]
set summary [format "%.1f%% of the L (cells %.0f um2, macros %.0f um2), target %s%%, ceiling %.0f%%" \
  $utilization $cell_area $macro_area $target $ceiling]
expect utilization {$utilization >= $target - 3.0 && $utilization <= $ceiling} $summary
pass utilization $summary

# LEGAL PLACEMENT, NOTCH AND MACRO OVERLAPS
# Cells are judged where the detailed placer left them, on rows.
set row_origins [dict create]
set intruders {}
foreach row [$block getRows] {
  dict set row_origins [lindex [$row getOrigin] 1] 1
  if {[overlaps [box_um [$row getBBox]] $keepout_box]} {
    lappend intruders "row [$row getName]"
  }
}
set macro_boxes [lmap macro $macros {box_um [$macro getBBox]}]
set off_row 0
set covered 0
foreach inst [concat $macros $cells] {
  set box [box_um [$inst getBBox]]
  if {[$inst isPlaced] && [overlaps $box $keepout_box]} {
    lappend intruders "instance [$inst getName]"
  }
  if {$inst in $macros} {
    continue
  }
  incr off_row [expr {![dict exists $row_origins [lindex [$inst getLocation] 1]]}]
  foreach macro_box $macro_boxes {
    incr covered [overlaps $box $macro_box]
  }
}
expect legal {$placed_cells > 0 && $off_row == 0} \
  "$off_row of $placed_cells placed cells are off the rows, so the database is not legalized"
pass legal "$placed_cells cells on rows"
expect notch {$intruders eq {}} "[llength $intruders] rows or instances reach into the notch, first [lrange $intruders 0 4]"
pass notch "no rows or instances in the notch or its margin"

set hard_blockage 0
foreach blockage [$block getBlockages] {
  incr hard_blockage [expr {![$blockage isSoft] && [covers [$blockage getBBox] {*}[lrange $keepout_box 0 1]]}]
}
expect notch_blockage {$hard_blockage > 0} "no hard placement blockage covers the notch"
pass notch_blockage "hard placement blockage covers the notch"

set open_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
foreach obstruction [$block getObstructions] {
  if {[covers [$obstruction getBBox] $notch_x $notch_y]} {
    set open_layers [lsearch -all -inline -not -exact $open_layers [[[$obstruction getBBox] getTechLayer] getName]]
  }
}
expect notch_routing {$open_layers eq {}} "no routing blockage over the notch on $open_layers"
pass notch_routing "routing blocked over the notch on M1-M9"

set grid_shapes 0
foreach net [$block getNets] {
  foreach swire [expr {[$net isSpecial] ? [$net getSWires] : {}}] {
    foreach shape [$swire getWires] {
      incr grid_shapes [overlaps [box_um $shape] [list $notch_x $notch_y $die_urx $die_ury]]
    }
  }
}
expect notch_grid {$grid_shapes == 0} "$grid_shapes power grid shapes inside the notch"
pass notch_grid "no power grid in the notch"

# MACROS
# Orientation, grid, track, region and the channel on the pin side.
lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] m4_origin m4_count m4_step
set counts [dict create u_ifft 0 u_candstore 0]
set twiddle_east 0.0
set bank_west 1e9
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  expect macro_orientation {$orient in {R0 MY}} "$name stands $orient, only R0 and MY keep its M4 pins on a vertical edge"
  expect macro_fixed {[$inst getPlacementStatus] in {FIRM LOCKED}} "$name is [$inst getPlacementStatus], not fixed"
  expect macro_region {$x1 >= $core_llx - 1e-3 && $y1 >= $core_lly - 1e-3 && $x2 <= $core_urx + 1e-3
    && $y2 <= $core_ury + 1e-3 && ![overlaps [list $x1 $y1 $x2 $y2] $keepout_box]} "$name at $x1 $y1 lies outside the L core"
  set clock_pin [[$inst findITerm clk] getBBox]
  expect macro_track {(([$clock_pin yMin] + [$clock_pin yMax]) / 2 - $m4_origin) % $m4_step == 0} \
    "$name has its M4 pins off the M4 tracks"

  if {[string match *u_ifft* $name]} {
    dict incr counts u_ifft
    expect macro_region {$y2 >= $core_ury - 1.0 || [string match *rom1* $name]} "$name is not flush with the top of the core"
    expect macro_region {$x2 <= $notch_x - 10.0 + 1e-3} \
      [format "%s ends %.2f um short of the notch, less than 10 um" $name [expr {$notch_x - $x2}]]
    if {[string match *u_twiddle* $name]} {
      set twiddle_east [expr {max($twiddle_east, $x2)}]
    } else {
      set bank_west [expr {min($bank_west, $x1)}]
    }
  } elseif {[string match *u_candstore* $name]} {
    dict incr counts u_candstore
    expect macro_region {$y1 >= $core_lly + 8.0 && $y2 <= $notch_y - $margin - 8.0 && $x1 >= $core_llx + 0.3 * $width} \
      "$name is not in the south leg with a band above and below"
  } else {
    fail macro_region "$name is neither an IFFT nor a candidate store macro"
  }

  # Clear width on the pin side, within the macro's height
  set west [expr {$orient eq "R0"}]
  set channel [expr {$west ? $x1 - $core_llx : $core_urx - $x2}]
  foreach other $macro_boxes {
    lassign $other other_x1 other_y1 other_x2 other_y2
    if {$other_y1 < $y2 && $other_y2 > $y1} {
      if {$west && $other_x2 <= $x1 + 1e-3} {
        set channel [expr {min($channel, $x1 - $other_x2)}]
      } elseif {!$west && $other_x1 >= $x2 - 1e-3} {
        set channel [expr {min($channel, $other_x1 - $x2)}]
      }
    }
  }
  expect macro_channel {$channel >= 6.0} \
    [format "%s has %.2f um on its pin side (%s), less than 6 um" $name $channel [expr {$west ? "west" : "east"}]]
}
expect macro_count {[dict get $counts u_ifft] == 7 && [dict get $counts u_candstore] == 6} \
  "[dict get $counts u_ifft] IFFT and [dict get $counts u_candstore] candidate macros, expected 7 and 6"
expect macro_region {$twiddle_east <= $bank_west + 1e-3} "twiddle macros are not at the west end of the north row"
pass {macros macro_orientation macro_fixed macro_region macro_track macro_channel macro_count} \
  "[llength $macros] macros R0/MY, fixed, on track, in their regions, channels of 6 um or more"
expect macro_keepout {$covered == 0} "$covered cells overlap a macro"
pass macro_keepout "no cell overlaps a macro"

# PINS
# Centre and routing level of a port's first pin shape, empty when it is not placed.
proc pin_center {bterm} {
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq {} || [$bpin getPlacementStatus] eq "NONE"} {
    return {}
  }
  set box [lindex [$bpin getBoxes] 0]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
    [[$box getTechLayer] getRoutingLevel]]
}

set clock_names {clk_pll clk_sr clk_scan clk_dfe rst_n mode_eco}
set clock_xs [lsearch -all -inline -not -exact [lmap name $clock_names {lindex [pin_center [$block findBTerm $name]] 0}] {}]
set clock_west [tcl::mathfunc::min 1e9 {*}$clock_xs]
set clock_east [tcl::mathfunc::max -1e9 {*}$clock_xs]
set max_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set middle [expr {$die_x + $width / 2}]
set half [expr {$die_y + $height / 2}]

# Port patterns, their place and its test, in order. The notch pins must sit within a quarter
# of the notch's width or height of its inner corner.
set pin_rules [list \
  $clock_names "the middle of the south edge" {$south && abs($x - $middle) <= 0.1 * $width} \
  {lbt_*} "the notch's inner edges near the corner" {
    (abs($x - $notch_x) < 0.5 && $y >= $notch_y && $y <= $notch_y + 0.25 * $notch_h)
    || (abs($y - $notch_y) < 0.5 && $x >= $notch_x && $x <= $notch_x + 0.25 * $notch_w)} \
  {pusch_*} "the lower half of the west edge" {$west && $y < $half} \
  {s_axi_* grant_* cfg_phase} "the upper half of the west edge" {$west && $y > $half} \
  {dfe_*} "the south edge east of the clock pins" {$south && $x > $clock_east} \
  {scan_* test_mode} "the south edge west of the clock pins" {$south && $x < $clock_west} \
  {*} "a planned edge (no rule for this port)" 0]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set center [pin_center $bterm]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  } elseif {$center eq {}} {
    fail pins "$name is not placed"
    continue
  }
  lassign $center x y level
  set west [expr {abs($x - $die_x) < 0.5}]
  set south [expr {abs($y - $die_y) < 0.5}]
  foreach {patterns where test} $pin_rules {
    if {1 in [lmap pattern $patterns {string match $pattern $name}]} {
      expect pins $test [format "%s at %.3f %.3f is not on %s" $name $x $y $where]
      break
    }
  }
  expect pins {$level <= $max_level} "$name is on a layer above $::env(MAX_ROUTING_LAYER)"
}
pass pins "[llength [$block getBTerms]] ports on their planned edges"

# SUPPLY
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    incr floating [expr {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)}]
  }
}
set supply_problems {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getSWires]] == 0 || [llength [$net getBTerms]] == 0} {
    lappend supply_problems "$name has no grid or no pin"
  }
}
expect supply {$floating == 0 && $supply_problems eq {}} "$floating supply pins unconnected $supply_problems"
pass supply "every supply pin on VDD or VSS, both with a grid and pins"

# ROUTING LAYERS
set limit_layer ""
if {![catch {open "$root/signoff/nrutx.limits.toml"} limits]} {
  regexp {top_layer\s*=\s*"(\w+)"} [read $limits] -> limit_layer
  close $limits
}
set flow_layer $::env(MAX_ROUTING_LAYER)
expect routing_layers {$flow_layer eq $limit_layer} "MAX_ROUTING_LAYER is $flow_layer, the limits give '$limit_layer'"
set high_wires 0
foreach net [$block getNets] {
  set wire [$net getWire]
  foreach shape [expr {[$net isSpecial] || $wire eq "NULL" ? {} : [$wire getShapes]}] {
    incr high_wires [expr {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $max_level}]
  }
}
expect routing_layers {$high_wires == 0} "$high_wires signal wire shapes above $flow_layer"
pass routing_layers "signals limited to $flow_layer, as the limits ask"

# SCAN CHAINS
proc master {inst} {
  return [[$inst getMaster] getName]
}
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [master $inst]]
}
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Last net and its driving pin behind any buffers and inverters. The pin is NULL where a port or
# nothing drives that net.
proc driver_of {net} {
  set driver "NULL"
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list $net $driver]
}

# Chain elements on a net, through any repeaters: scan inputs, lockup latches and the chain's own scan_out.
proc successors {net chain} {
  set found {}
  set pending [list $net]
  while {$pending ne {}} {
    set pending [lassign $pending net]
    if {"scan_out\[$chain\]" in [lmap bterm [$net getBTerms] {$bterm getName}]} {
      lappend found [list port {}]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal]} {
        continue
      } elseif {[string match SDFH* [master $inst]] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match DLL* [master $inst]] && $pin eq "D"} {
        lappend found [list lockup $inst]
      } elseif {[is_repeater $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# The scan ports are timed on clk_core, so a chain must start and end on a clk_core register,
# and never end on a synchronizer's first stage.
proc check_end {chain inst where} {
  set name [$inst getName]
  if {!($name in $::core_registers)} {
    fail scan_ends "chain $chain $where on $name, which is not a clk_core register"
  } elseif {$where eq "ends" && [string match *stage0* $name]} {
    fail scan_ends "chain $chain ends on $name, a synchronizer's first stage"
  }
}

set chain_count $::env(NRUTX_SCAN_CHAINS)
set on_chain [dict create]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL" || [$scan_out getNet] eq "NULL"} {
    fail scan "scan_in\[$chain\] or scan_out\[$chain\] is missing or unconnected"
    continue
  }

  # Last register, back from scan_out through buffers and lockup latches
  lassign [driver_of [$scan_out getNet]] net driver
  while {$driver ne "NULL" && [string match DLL* [master [$driver getInst]]]} {
    lassign [driver_of [[[$driver getInst] findITerm D] getNet]] net driver
  }
  if {$driver eq "NULL" || ![string match SDFH* [master [$driver getInst]]]} {
    fail scan_ends "chain $chain ends on no scan register, scan_out\[$chain\] is driven from\
      [expr {$driver eq "NULL" ? "net [$net getName]" : [pin_name $driver]}]"
  } else {
    check_end $chain [$driver getInst] ends
  }

  # Walk from scan_in
  set net [$scan_in getNet]
  set flops 0
  set previous_root ""
  set latched 0
  while {1} {
    set next [successors $net $chain]
    if {[llength $next] != 1} {
      fail scan "chain $chain breaks after $flops flops ([llength $next] successors on [$net getName])"
      break
    }
    lassign [lindex $next 0] kind inst
    if {$kind eq "port"} {
      lappend lengths $flops
      break
    } elseif {$kind eq "lockup"} {
      set latched 1
      set net [[$inst findITerm Q] getNet]
      continue
    }
    set name [$inst getName]
    if {[dict exists $on_chain $name]} {
      fail scan "$name appears twice on the chains"
      break
    }
    dict set on_chain $name $chain
    if {$flops == 0} {
      check_end $chain $inst starts
    }
    expect scan {!([string match *sync*stage0* $name] || [string match *_meta* $name]
      || ([string match u_clocks.* $name] && [regexp {sync|switch} $name]))} "synchronizer flop $name is on chain $chain"
    lassign [driver_of [[$inst findITerm CLK] getNet]] clock_net driver
    set root [expr {$driver eq "NULL" ? [$clock_net getName] : [pin_name $driver]}]
    expect scan {$previous_root eq "" || $root eq $previous_root || $latched} \
      "chain $chain passes from $previous_root to $root at $name without a lockup latch"
    set previous_root $root
    set latched 0
    incr flops
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail scan "chain $chain ends open at $name"
      break
    }
  }
}

# Scan flops off the chains or off scan_en
set scan_flops 0
set unchained 0
set unenabled 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [master $inst]]} {
    incr scan_flops
    incr unchained [expr {![dict exists $on_chain [$inst getName]]}]
    set enable [lindex [driver_of [[$inst findITerm SE] getNet]] 0]
    incr unenabled [expr {$enable eq "NULL" || !("scan_en" in [lmap bterm [$enable getBTerms] {$bterm getName}])}]
  }
}
expect scan {$unchained == 0} "$unchained of $scan_flops scan flops are on no chain"
expect scan {$unenabled == 0} "$unenabled scan flops have SE not driven from scan_en"
expect scan {[llength $lengths] < $chain_count || [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1} \
  "chains are unbalanced: $lengths flops"
pass scan "$chain_count chains of $lengths flops, $scan_flops scan flops, all on scan_en"
pass scan_ends "every chain starts and ends on a clk_core register, never on a synchronizer's first stage"

# SPARE CLUSTERS
# Boxes here are in database units, because a spare may abut the notch margin or a halo exactly.
set spare_roles {tielo inv_0 inv_1 buf nand2_0 nand2_1 nor2 and2 nand3 ao21 xnor2 tiehi aoi22 ao22 dff dffr}
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d\d+)_(\w+)$} [$inst getName] -> cluster role]} {
    dict set clusters $cluster $role $inst
  }
}
expect spares {[dict size $clusters] > 0} "no spare clusters"
dict for {cluster members} $clusters {
  set missing [lmap role $spare_roles {if {[dict exists $members $role]} continue; set role}]
  set unknown [lmap role [dict keys $members] {if {$role in $spare_roles} continue; set role}]
  expect spares {$missing eq {} && $unknown eq {}} "cluster $cluster lacks {$missing}, has unknown roles {$unknown}"
}

# First macro whose box, grown by dx to the sides and dy above and below, overlaps a box.
proc macro_near {box dx dy} {
  foreach macro $::macros {
    lassign [corners [$macro getBBox]] x1 y1 x2 y2
    if {[overlaps $box [list [expr {$x1 - $dx}] [expr {$y1 - $dy}] [expr {$x2 + $dx}] [expr {$y2 + $dy}]]]} {
      return [$macro getName]
    }
  }
  return ""
}
set dbu $::nrutx(dbu)
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set keepout_dbu [lmap value $keepout_box {expr {round($value * $dbu)}}]

# Rows by origin, and every placed cell by the row pitches its box spans
set row_pitch [[[lindex [$block getRows] 0] getSite] getHeight]
proc pitches {box} {
  lassign $box x1 y1 x2 y2
  set found {}
  for {set pitch [expr {$y1 / $::row_pitch}]} {$pitch * $::row_pitch < $y2} {incr pitch} {
    lappend found $pitch
  }
  return $found
}
set row_spans [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict lappend row_spans $y [list $x [[$row getBBox] xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set bins [dict create]
foreach inst $cells {
  foreach pitch [pitches [corners [$inst getBBox]]] {
    dict lappend bins $pitch $inst
  }
}

set clocked [dict create]
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -cells] {
    dict set clocked [[sta::sta_to_db_inst $cell] getName] [get_name $clock]
  }
}

set spare_count 0
dict for {cluster members} $clusters {
  dict for {role inst} $members {
    incr spare_count
    set name [$inst getName]
    set box [corners [$inst getBBox]]
    lassign $box x1 y1 x2 y2
    set at [format "%s at %.3f %.3f" $name [um $x1] [um $y1]]
    expect spare_fixed {[$inst getPlacementStatus] eq "FIRM"} "$name is [$inst getPlacementStatus], not FIRM"

    set on_site 0
    foreach span [expr {[dict exists $row_spans $y1] ? [dict get $row_spans $y1] : {}}] {
      lassign $span low high site orient
      incr on_site [expr {$x1 >= $low && $x2 <= $high && ($x1 - $low) % $site == 0 && [$inst getOrient] eq $orient}]
    }
    expect spare_rows {$on_site > 0} "$at ([$inst getOrient]) is not on a site of a row in the row's orientation"

    expect spare_notch {![overlaps $box $keepout_dbu]} "$at lies in the notch or the core margin before it"
    set over [macro_near $box 0 0]
    set beside [macro_near $box $halo_x $halo_y]
    expect spare_macro {$over eq ""} "$at lies over $over"
    expect spare_halo {$over ne "" || $beside eq ""} "$at lies in the halo of $beside"

    set neighbours {}
    foreach pitch [pitches $box] {
      foreach other [expr {[dict exists $bins $pitch] ? [dict get $bins $pitch] : {}}] {
        if {$other ne $inst && [overlaps $box [corners [$other getBBox]]] && [$other getName] ni $neighbours} {
          lappend neighbours [$other getName]
        }
      }
    }
    expect spare_overlap {$neighbours eq {}} "$at overlaps [lrange $neighbours 0 4]"

    # Ties drive their own net, flop set and reset sit on spare_NN_high, every other input on spare_NN_low.
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
      if {[string match tie* $role] && [$iterm getIoType] eq "OUTPUT"} {
        set own spare_${cluster}_[expr {$role eq "tiehi" ? "high" : "low"}]
        expect spare_ties {$net_name eq $own} "$name/$pin drives $net_name, not its own tie net $own"
      } elseif {[$iterm isInputSignal]} {
        set tie spare_${cluster}_[expr {$pin in {SETN RESETN} ? "high" : "low"}]
        expect spare_ties {$net_name eq $tie} "$name/$pin is on $net_name, not $tie"
      }
    }

    if {[dict exists $on_chain $name]} {
      fail spare_flops "$name is on scan chain [dict get $on_chain $name]"
    }
    if {[dict exists $clocked $name]} {
      fail spare_flops "$name is clocked by [dict get $clocked $name]"
    }
  }
}
pass spares "[dict size $clusters] clusters of [llength $spare_roles] roles, $spare_count spare cells"
pass {spare_fixed spares} "every spare FIRM"
pass {spare_rows spares} "every spare on a row site, in the row's orientation"
pass {spare_notch spares} "no spare in the notch or its margin"
pass {spare_macro spares} "no spare over a macro"
pass {spare_halo spares} \
  "no spare in a macro halo ($::env(MACRO_ROWS_HALO_X) um beside, $::env(MACRO_ROWS_HALO_Y) um above and below)"
pass {spare_overlap spares} "no spare overlaps another instance"
pass {spare_ties spares} "every spare input on its own cluster's tie net"
pass {spare_flops spares} "no spare flop on a scan chain or a clock"

finish
