source $::env(NRUTX_FLOW)/geometry.tcl
nrutx_geometry

# Macros stand R0 (pins west) or MY (pins east). The lower edge is moved down to the nearest
# place where the M4 pins sit on M4 tracks, so that place_macro keeps the macro inside the core.
proc nrutx_macro {inst x y orient} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
  lassign [$grid getGridPatternY 0] origin count step
  set pin [lindex [[lindex [[[$inst getMaster] findMTerm clk] getMPins] 0] getGeometry] 0]
  set offset [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set y [nrutx_um $y]
  set y [expr {($y - (($y + $offset - $origin) % $step)) / double($::nrutx(dbu))}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  puts [format "nrutx macro: %-34s %-2s at %8.3f %8.3f" [$inst getName] $orient \
    [expr {[[$inst getBBox] xMin] / double($::nrutx(dbu))}] [expr {[[$inst getBBox] yMin] / double($::nrutx(dbu))}]]
}

# Region sizes scale with the die from the first estimate of a 245 um wide box.
set scale_x [expr {$::nrutx(width) / 245.0}]

# NORTH ROW OF THE WEST LEG
# Twiddle and ping-pong macros, flush with the top of the core, read data facing the butterflies below.
# Twiddles 0 and 1 stack in one column, so the row ends well short of the notch and the lbt_ pins
# on the notch's vertical edge keep an escape.
set twiddle_0 [nrutx_find_macro fakeram7_256x32 *u_twiddle.u_rom0.u_macro]
set twiddle_1 [nrutx_find_macro fakeram7_256x32 *u_twiddle.u_rom1.u_macro]
set twiddle_2 [nrutx_find_macro fakeram7_256x32 *u_twiddle.u_rom2.u_macro]
set bank_a0 [nrutx_find_macro fakeram_256x128 *u_ifft.u_bank_a0.u_macro]
set bank_a1 [nrutx_find_macro fakeram_256x128 *u_ifft.u_bank_a1.u_macro]
set bank_b0 [nrutx_find_macro fakeram_256x128 *u_ifft.u_bank_b0.u_macro]
set bank_b1 [nrutx_find_macro fakeram_256x128 *u_ifft.u_bank_b1.u_macro]
set bank_width [expr {[[$bank_a0 getMaster] getWidth] / double($::nrutx(dbu))}]
set bank_height [expr {[[$bank_a0 getMaster] getHeight] / double($::nrutx(dbu))}]
set rom_width [expr {[[$twiddle_0 getMaster] getWidth] / double($::nrutx(dbu))}]
set rom_height [expr {[[$twiddle_0 getMaster] getHeight] / double($::nrutx(dbu))}]

set row_west [expr {$::nrutx(core_llx) + 40.0 * $scale_x}]
set row_east [expr {$::nrutx(notch_x) - 10.0}]
set row_top $::nrutx(core_ury)
set north_channel [expr {($row_east - $row_west - 2 * $rom_width - 4 * $bank_width) / 3.0}]
if {$north_channel < 6.0} {
  error [format "north row channels of %.2f um are too narrow" $north_channel]
}

# Twiddle 1 stands 1.08 um below twiddle 0. Abutted, the router left an M4 spacing violation
# between twiddle 0's lowest data pin and twiddle 1's top edge in r06 and r07.
set x $row_west
nrutx_macro $twiddle_0 $x [expr {$row_top - $rom_height}] MY
nrutx_macro $twiddle_1 $x [expr {$row_top - 2 * $rom_height - 1.08}] MY
set x [expr {$x + $rom_width + $north_channel}]
nrutx_macro $twiddle_2 $x [expr {$row_top - $rom_height}] R0
set x [expr {$x + $rom_width}]
nrutx_macro $bank_a0 $x [expr {$row_top - $bank_height}] MY
set x [expr {$x + $bank_width + $north_channel}]
nrutx_macro $bank_a1 $x [expr {$row_top - $bank_height}] R0
set x [expr {$x + $bank_width}]
nrutx_macro $bank_b0 $x [expr {$row_top - $bank_height}] MY
set x [expr {$x + $bank_width + $north_channel}]
nrutx_macro $bank_b1 $x [expr {$row_top - $bank_height}] R0

# SOUTH LEG, EAST
# Candidate store as three facing pairs, the last flush with the east edge of the core.
# Read data comes out at the bottom towards the south band, addresses at the top towards
# the start selector under the notch. The leftover height is shared 15:18 between them.
set leg_bottom $::nrutx(core_lly)
set leg_top [expr {$::nrutx(notch_y) - $::nrutx(margin)}]
set south_band [expr {($leg_top - $leg_bottom - $bank_height) * 15.0 / 33.0}]
set store_y [expr {$leg_bottom + $south_band}]
set store_west [expr {$::nrutx(core_llx) + 103.0 * $scale_x}]
set store_channel [expr {($::nrutx(core_urx) - $store_west - 6 * $bank_width) / 3.0}]
if {$store_channel < 8.0 || $south_band < 8.0} {
  error [format "candidate store channels of %.2f um or south band of %.2f um too narrow" $store_channel $south_band]
}

set x [expr {$::nrutx(core_urx) - 3 * (2 * $bank_width + $store_channel)}]
foreach slot {0 1 2} {
  nrutx_macro [nrutx_find_macro fakeram_256x128 *u_candstore.u_slot${slot}_lo.u_macro] $x $store_y MY
  set x [expr {$x + $bank_width + $store_channel}]
  nrutx_macro [nrutx_find_macro fakeram_256x128 *u_candstore.u_slot${slot}_hi.u_macro] $x $store_y R0
  set x [expr {$x + $bank_width}]
}

set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {$macro_count != 13} {
  error "expected 13 macros, found $macro_count"
}
puts [format "nrutx macros: north channels %.2f um, store channels %.2f um, south band %.2f um" \
  $north_channel $store_channel $south_band]
