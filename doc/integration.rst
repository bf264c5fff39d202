========================
nrutx integration notes
========================

nrutx is one flat ASAP7 block with an L-shaped outline. The northeast notch
of its bounding box is left to the channel-access engine, which sends the
LBT decisions into the notch's inner edges. The MAC reaches the block on the
west edge (PUSCH stream, AXI4-Lite, grant status), the DFE on the south
edge, and the clocks, resets and scan ports enter in the middle of the south
edge. What the ports do is specified in the *nrutx interface*. These notes
give what the chip team needs to place, clock, test and power the block.

Release 1.6
===========

Release 1.6 is built from source, so its cells, tree and wires are new, but
its outline, pins, pin order, notch pins and LEF are byte for byte those of
releases 1.1 to 1.5, and it drops in for them without a change to the
floorplan of the chip. Its Liberty views and spare list are its own.

At the ports it differs from release 1.5 in three ways, each specified in
the *nrutx interface*:

- The PUSCH REs are taken in a fixed order: each grant's three candidate
  symbols and then, if it starts, its live symbols, grant after grant in
  push order. Release 1.5 could take the next grant's candidates between
  the live symbols of a started grant, depending on when the stream
  stalled.
- A transmission aborted by dfe_rst_n or a mode switch still takes the REs
  of its live symbols that were not mapped yet, and its grant stays held
  until then. Release 1.5 dropped them, and the stream stayed shifted until
  rst_n.
- s_axi_awready, s_axi_wready and s_axi_arready fall at once with rst_n and
  stay low until the clk_core side is out of reset, so a write or read whose
  readys had risen just before rst_n is taken after the restart. Release 1.5
  could answer such a write OKAY and lose it.

The symbols refusal of release 1.5 is now in the RTL. Every other port and
register behaves as in release 1.5.

Outline
=======

The outline follows from the synthesized area at 54% utilization of the L.
Run r03 built it, and it is fixed since RTL freeze. Coordinates are in um
from the lower left corner of the bounding box.

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
     - Place (um)
   * - Bounding box (die)
     - 244.600 x 195.680
     - x 0-244.600, y 0-195.680
   * - Notch
     - 85.610 x 78.272
     - x 158.990-244.600, y 117.408-195.680
   * - L
     - 41,162 um2
     - the box less the notch

The L runs through (0, 0), (244.600, 0), (244.600, 117.408), (158.990,
117.408), (158.990, 195.680) and (0, 195.680). The notch's inner corner is
at (158.990, 117.408). The synthesized cells and macros fill the L to
54.0%. After the clock tree, hold repair and the ECO stage, the final
database of run r24 (release 1.6) fills it to 54.6% (7,371 um2 of cells,
the spare clusters' 148 um2 among them, and 15,098 um2 of macros).

The notch holds nothing of the block: no rows, no cells, no power grid and
no routing. The block's database obstructs it on M1 to M9, and the LEF cuts
the block's obstructions back to the L, so the channel-access engine can be
placed in the notch and routed on every layer there. The block uses no layer
above M7.

Pins
====

Every signal pin is a shape 0.024 um wide and 0.240 um deep on the edge of
the L, inside the block, so its centre sits 0.120 um inside the edge. The
flow's pin script computes the places from the outline. The north and east
edges of the bounding box carry no pin. The table gives the pins by edge
and group, each segment from its first to its last pin centre.
``nrutx_pin_order.txt`` lists all 264 signal pins with their centres and
layers, edge by edge.

.. list-table::
   :header-rows: 1

   * - Edge and segment (um)
     - Layer
     - Pitch (um)
     - Pins, in order
   * - South, x 96.300-113.300
     - M5
     - 1.0
     - scan_in[0] to [7], scan_out[0] to [7], scan_en, test_mode, west to
       east
   * - South, x 117.300-127.300 (middle)
     - M5
     - 2.0
     - clk_pll, clk_sr, clk_scan, clk_dfe, rst_n, mode_eco, west to east
   * - South, x 131.300-150.300
     - M5
     - 0.5
     - dfe_rst_n, dfe_valid, dfe_first, dfe_symbol[0] to [3], dfe_i[0] to
       [15], dfe_q[0] to [15], west to east
   * - West, y 14.976-95.840 (lower half)
     - M4
     - 1.244
     - pusch_valid, pusch_data[0] to [63], pusch_ready, south to north
   * - West, y 99.840-185.696 (upper half)
     - M4
     - 0.767
     - s_axi_* in name order (s_axi_aresetn among them), then
       grant_candidate[0] and [1], grant_event[0] and [1], grant_valid and
       cfg_phase, south to north
   * - Notch vertical edge, x 158.990, y 118.408-124.408
     - M4
     - 1.0
     - the seven decision pins (below)
   * - Notch horizontal edge, y 117.408, x 159.990-173.990
     - M5
     - 1.0
     - lbt_slot_sample[0] to [14] (below)

The notch pins are listed in the order of ``nrutx_notch_pins.txt``, from the
north end of the vertical edge down to the inner corner and then east along
the horizontal edge. The channel-access engine should place its pins from
that file.

.. list-table::
   :header-rows: 1

   * - Order
     - Pin
     - Edge
     - Centre (um)
     - Layer
   * - 1
     - lbt_mask[1]
     - vertical
     - 158.870, 124.408
     - M4
   * - 2
     - lbt_mask[0]
     - vertical
     - 158.870, 123.408
     - M4
   * - 3
     - lbt_candidate[1]
     - vertical
     - 158.870, 122.408
     - M4
   * - 4
     - lbt_candidate[0]
     - vertical
     - 158.870, 121.408
     - M4
   * - 5
     - lbt_pass[1]
     - vertical
     - 158.870, 120.408
     - M4
   * - 6
     - lbt_pass[0]
     - vertical
     - 158.870, 119.408
     - M4
   * - 7
     - lbt_valid
     - vertical
     - 158.870, 118.408
     - M4
   * - 8 to 22
     - lbt_slot_sample[0] to [14]
     - horizontal
     - 159.990 to 173.990 in steps of 1.0, 117.288
     - M5

The decision bits enter right at the inner corner, where the decision
register sits, because the decision to first sample path is a fixed
six-cycle pipeline and its first stage must be short. The slot timer enters
just east of them, over the start selector.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Pin
     - Frequency
     - Used in
     - Relation
   * - clk_pll
     - 1,000 MHz
     - FULL, and the restart after rst_n in every mode
     - asynchronous to clk_sr and clk_dfe
   * - clk_sr
     - 491.52 MHz
     - ECO
     - asynchronous to clk_pll and clk_dfe
   * - clk_scan
     - 100 MHz
     - test mode (SHIFT and capture)
     - static selection, no relation needed
   * - clk_dfe
     - 122.88 MHz, from the DFE
     - every functional mode
     - asynchronous to every other clock

All four pins are in the middle of the south edge, next to the clock switch
and the DFE test mux. The block makes clk_core from clk_pll or clk_sr
through its glitch-free switch, and clk_cfg (clk_core divided by two, for
AXI4-Lite and grant status) through a clock gate. Neighbours on clk_cfg
take its phase from ``cfg_phase``: clk_cfg rises on the clk_core edge that
ends a cycle with cfg_phase high.

- clk_pll must run whenever rst_n is released, in ECO too, because the
  restart of clk_core is timed on it.
- Both sources must run through a mode switch, the old one until the switch
  has completed and the new one from its start.

Clock latency
-------------

Port budgets count from the mean clock arrival at the block's registers.
A neighbour on the same clock should therefore clock its port registers at
about the arrival below, or the budgets shift by the difference. The table
gives the mean arrival from the pin at the port registers of each clock, as
sign-off measured it on run r24 (release 1.6) with extracted parasitics.

.. list-table:: Mean clock arrival at the registers, run r24 (ps)
   :header-rows: 1

   * - Clock
     - Mode
     - From pin
     - SS
     - TT
     - FF
   * - clk_core
     - FULL
     - clk_pll
     - 277.0
     - 214.8
     - 181.1
   * - clk_core
     - ECO
     - clk_sr
     - 275.6
     - 213.6
     - 180.0
   * - clk_core
     - SHIFT
     - clk_scan
     - 278.0
     - 215.8
     - 181.8
   * - clk_cfg
     - FULL
     - clk_pll
     - 293.3
     - 222.6
     - 183.5
   * - clk_cfg
     - ECO
     - clk_sr
     - 291.8
     - 221.4
     - 182.4
   * - clk_cfg
     - SHIFT
     - clk_scan
     - 294.3
     - 223.6
     - 184.2
   * - clk_dfe
     - FULL and ECO
     - clk_dfe
     - 86.8
     - 66.6
     - 55.7
   * - clk_scan (DFE side)
     - SHIFT
     - clk_scan
     - 307.4
     - 226.4
     - 179.3
   * - clk_pll
     - every mode
     - clk_pll
     - 73.8
     - 59.0
     - 49.9
   * - clk_sr
     - every mode
     - clk_sr
     - 67.7
     - 50.5
     - 40.1

clk_pll and clk_sr clock only the clock switch's own flops, and no port is
timed against them. Every port register sits within 24 ps of its clock's
mean arrival in run r24 (signoff's port skew).

The project's own report on run r24 (release 1.6) gives clk_core's skew
as 47.1 ps at SS and 42.5 ps at FF in both modes (limit 80 ps, target 60 ps
at SS), over the registers and the 13 SRAM clock pins. The registers span
266.4 to 311.8 ps at SS from clk_pll, and the SRAM clocks arrive at 280.5
to 313.5 ps, so the candidate store's slot 2 pair comes 1.7 ps after the
last register (0.5 ps at FF). At SS the insertion to clk_core's sinks
reaches 313.5 ps from clk_pll and 311.8 ps from clk_sr (limit 350 ps). To
clk_cfg's registers it reaches 309.6 ps from clk_pll and 307.8 ps from
clk_sr (limit 420 ps). The clock slew at the register pins is 50.5 ps at TT
at worst (limit 60 ps).

Mode switch
===========

``mode_eco`` comes from the chip's clock controller, which changes it only
between transmissions. A change during a transmission aborts it. The MAC
and the channel-access engine switch their sources together with the block,
and follow this protocol:

- Hold every transfer through the switch window. From the mode_eco change,
  start no new PUSCH beat or AXI transfer until the block's ready rises
  again on the new source. The readys are low from the sixth old-source
  edge after the change through the fourth new-source edge (the exact
  count is in the interface, Mode switch), so a transfer whose ready was
  seen before the window completes normally.
- A pending AXI response (bvalid or rvalid) falls during the window and
  comes back after it with the same response. The master waits for it and
  does not treat the fall as an error.
- Send no LBT decision from the mode_eco change until the switch has
  completed, because decisions in the window are ignored.
- Expect no grant event in the window. An event queued during it (the
  ABORTED event of an aborted transmission, for one) is presented after the
  window, on the new clk_cfg phase.
- Take clk_cfg's phase again from cfg_phase on the new source.

Resets
======

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum low time
     - Effect alone
   * - rst_n
     - clk_core
     - 2 clk_dfe periods
     - stops clk_core and clk_cfg at once, resets the clk_core side and
       both grants, aborts a transmission and empties the FIFO, while the
       registers keep their values
   * - s_axi_aresetn
     - clk_cfg
     - 2 clk_cfg periods, with clk_cfg running
     - resets the registers after a three-stage synchronizer, while a
       transmission goes on and its events wait
   * - dfe_rst_n
     - clk_dfe
     - 2 clk_dfe periods
     - resets the DFE outputs after a three-stage synchronizer and aborts a
       transmission

All three are active low and may be asserted asynchronously. While rst_n is
low, clk_core and clk_cfg are stopped and cfg_phase is high, so a neighbour
on those clocks that is not reset by rst_n itself must start no transfer
until the block's readys rise after the restart. An s_axi_aresetn that ends
while rst_n holds clk_cfg stopped is never seen. In test mode clk_scan
replaces clk_dfe, and the widths count clk_scan periods.

Port timing budgets
===================

The table gives the part of the period left to the outside of the block in
FULL, from the mean clock arrival at the block's registers. ECO and SHIFT
keep the same fractions of their own periods (clk_sr, clk_scan), and
clk_dfe keeps its period in FULL and ECO. Inputs are driven by a
BUFx4_ASAP7_75t_L and outputs see 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Direction
     - Outside (FULL)
     - Fraction
   * - lbt_*
     - clk_core
     - input
     - 400 ps
     - 40%
   * - pusch_valid, pusch_data
     - clk_core
     - input
     - 450 ps
     - 45%
   * - pusch_ready
     - clk_core
     - output
     - 450 ps
     - 45%
   * - s_axi_* inputs
     - clk_cfg
     - input
     - 1.1 ns
     - 55%
   * - s_axi_* outputs, grant_*
     - clk_cfg
     - output
     - 1.1 ns
     - 55%
   * - cfg_phase
     - clk_core
     - output
     - 550 ps
     - 55%
   * - dfe_*
     - clk_dfe
     - output
     - 4.07 ns
     - 50%
   * - scan_in, scan_en
     - clk_core
     - input
     - 400 ps
     - 40%
   * - scan_out
     - clk_core
     - output
     - 400 ps
     - 40%
   * - rst_n, s_axi_aresetn, dfe_rst_n, mode_eco
     - none
     - input
     - asynchronous
     - none

Every ready and grant output comes straight from a register, and no input
reaches an output in the same cycle, because the PUSCH and AXI budgets on
both sides add up to almost the whole period. Inside the block the
asynchronous inputs are bounded to 1.0 ns of wire to their synchronizers.

Test mode
=========

- ``test_mode`` is static: tie it high for the whole test and low in
  operation. It puts clk_scan on clk_core, on clk_cfg (whose gate it holds
  open) and on the DFE side of the FIFO.
- ``scan_en`` high shifts, low captures. The clock gate of clk_cfg takes
  scan_en as its test enable.
- clk_scan runs at 100 MHz. The scan ports are timed against clk_core with
  40% of the period outside the block, as in the table of port budgets.
- There are eight chains, scan_in[i] to scan_out[i], stitched by location
  after placement and walked again on the clock tree, leaf by leaf, so
  that a step between leaves goes to an earlier clock.
  Every chain starts and ends on a clk_core register. Chain 2 passes through
  the clk_cfg registers and chain 5 through the DFE side, each with a
  lockup latch where it leaves clk_core and another where it returns.
- Every scan port is buffered at the pin, so no chain flop faces a port
  directly.
- The scan flops are SDFH cells with a QN output only, so every flop
  inverts. A chain with an odd number of flops gives its input inverted at
  scan_out. The pattern tool takes the inversions from the netlist.
- The switch synchronizers, the registers that rst_n sets asynchronously
  and the first stage of every synchronizer are not on the chains.
- The core reset is released only once a functional source has run after
  rst_n. Before capture, rst_n must be high with clk_pll (and clk_sr, if
  mode_eco is high) running for at least ten of its cycles. Otherwise every
  clk_core register stays in reset during capture.
- In functional capture the DFE strobe counts clk_scan cycles and the FIFO
  underflows, because the block cannot compute samples fast enough at
  100 MHz.

The chains of run r24 (release 1.6) hold 7,911 flops. The scan shift
check passed a pattern through each of them on the run's final database.

.. list-table:: Scan chains, run r24
   :header-rows: 1

   * - Chain
     - Flops (shift length)
     - Lockup latches
     - scan_out against scan_in
   * - 0
     - 988
     - none
     - not inverted
   * - 1, 3, 4, 6, 7
     - 989
     - none
     - inverted
   * - 2, 5
     - 989
     - 2
     - inverted

Power and IR drop
=================

VDD and VSS come in on the block's M7 straps (0.544 um wide, 10.8 um
pitch), which are its supply pins and cover the L. Below them the grid has
M5 and M6 straps over the core that drop onto every macro's M4 rails, and
M1 and M2 follow-pins. The notch has no grid, so the chip's grid over the
notch serves the channel-access engine alone. M8 and M9 are free over the
whole block for the chip's grid and routing.

nrutx is one flat level with no hardened block inside, so the whole 3%
static drop per rail is this block's own share. Drops add across levels, so
the chip's grid must hold its drop down to the block's M7 pins within the
chip's budget less the block's 3%. Sign-off measures the drop from the M7
pins with ideal supplies there, at TT (0.7 V), with the power of the
testbench's sustained FULL workload and 5 mW for each of the 13 SRAM
macros.

.. list-table:: Static IR drop, run r24
   :header-rows: 1

   * - Rail
     - Worst drop
     - Share of 0.7 V
     - Limit
     - Worst place
   * - VDD
     - 9.55 mV
     - 1.36%
     - 3%
     - twiddle macro u_ifft.u_twiddle.u_rom2 at (61.68, 173.57)
   * - VSS
     - 10.2 mV
     - 1.45%
     - 3%
     - twiddle macro u_ifft.u_twiddle.u_rom2 at (61.68, 173.18)

The block draws 119.0 mW at TT in that workload (run r24), 101.6 mW of it
in the SRAM macros. The macros' power comes from their typical-only views,
so the power and the drop are estimates.

Spare cells
===========

The block carries 76 spare clusters in its base layers, so that a later
fix of its function can be made in metal and vias only. Each cluster holds
16 RVT cells in two abutted rows: two INVx1, a BUFx2, two NAND2x1, a NOR2x1,
an AND2x2, a NAND3x1, an AO21x1, an XNOR2x2, an AOI22x1, an AO22x1, a
DFFHQNx1, a DFFASRHQNx1 (asynchronous set and reset), a TIEHIx1 and a
TIELOx1. The clusters cover both legs of the L, none in the notch, over a
macro or in a macro's halo, and every placed standard cell has a spare of
each kind within 25 um (Manhattan). The implementation notes give the mix
and the pitch.

.. image:: images/nrutx_spares_r19.png
   :width: 480
   :alt: spare clusters of nrutx, numbered, over the L outline with the
         macros and their halos

``views/nrutx_spares.txt`` lists every spare by instance, master, cluster,
kind, lower-left corner in um and orientation. The file is generated by
flow/backend/views_spares.tcl from the final database. A spare instance is
named ``spare_NN_<role>``, where NN is its cluster. Every input of a cluster
is tied by the cluster's own tie cells, on the nets ``spare_NN_high`` (the
DFFASRHQNx1's SETN and RESETN) and ``spare_NN_low`` (every other input,
the flops' CLK and D included). Outputs are open. The spares belong to no
clock and no scan chain, and their supply pins are on the grid.

A metal-only change takes a spare as follows:

- Pick the spares of the nearest cluster to the logic that changes. A
  fix on a path with little slack takes the cluster nearest both ends.
- Disconnect each input that the fix uses from its tie net and connect it
  to the new source. Inputs that the fix leaves unused stay tied.
- Connect the spare's output to its new loads. A new register takes its
  clock from the leaf net that clocks its neighbours, and is left out of
  the scan chains unless the chain is changed as well.
- Route only the changed nets, with every other net and every cell as it
  stands, and write the GDS again.

The changed block must still meet every figure that the release meets:
signoff's checks in FULL, ECO and SHIFT (slack at every corner, clock slew,
electrical limits, DRC, LVS and routing), the own checks (skew, insertion,
scan shift, reset X-state, mode switch and decision latency) and the
unchanged outline, LEF and pin order. The spare report
(``make report-spares``) then shows each used spare as loaded or no longer
tied, so the change must list the spares that it takes. Release 1.5's
symbols refusal ECO (eco/symbols_refusal, run at commit 9c83057) followed
these steps, and release 1.6 uses no spare.

Hand-off views
==============

The views are release 1.6's. ``make views`` writes every view into
``build/views``. The text views (LEF, pin order, notch pins, Liberty and
the spare list) are also kept in the repository under ``views/``, and
signoff's rebuilt check compares them with every rebuild. ``make
check-views`` checks that every signal pin of each Liberty view has a
timing arc, or a reason in ``scripts/check_views_arcs`` why it has none. The
LEF, the pin order and the notch pins are byte for byte those of releases
1.1 to 1.5, so release 1.6 drops in for them. The Liberty views change with
every layout. Synthesis keeps only the path
inside the checkout in the names that Yosys takes from an RTL function's
source file, so two checkouts write the same netlist and DEF, and the same
SPEF but for its date line.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Holds
     - Leaves out
   * - GDS
     - nrutx.gds
     - the routed layout, with the standard cells merged in
     - the layout of the 13 SRAM macros, which stand as empty cells named
       after the kit's fakeram macros, because the kit has no layout for
       them
   * - Routed netlist
     - nrutx.v
     - Verilog of the final database, with the scan chains stitched and the
       tree, hold and port buffers in place
     - physical-only cells (taps, fill) and the supply connections
   * - LEF
     - nrutx.lef
     - the bounding box as SIZE, the signal pins, the M7 supply pins, and
       obstructions on M1 to M7 (and the Vt layers) cut back to the L, so
       the notch is free on every layer for the channel-access engine
     - the L as an outline. LEF gives a block only its box, so a
       floorplanner that checks boxes for overlap must be told that the
       channel-access engine sits inside nrutx's box
   * - SPEF
     - nrutx_slow.spef, nrutx_fast.spef
     - parasitics of the routed database, one file for each corner
     - a difference between the corners. ASAP7 has one set of extraction
       rules, so both files come from one extraction
   * - SDC
     - nrutx_full.sdc, nrutx_eco.sdc, nrutx_shift.sdc, with
       nrutx_common.tcl
     - the block's constraints for each mode, for timing its routed
       netlist. Each sources nrutx_common.tcl (from ``constraints/`` or
       ``$NRUTX_ROOT/constraints``) and the sign-off tool's ``sdc.tcl``,
       which places the port delays at the mean clock arrival
     - the flow's own constraint, which times FULL with scan_en left free
   * - Liberty
     - nrutx_full_slow.lib, nrutx_full_fast.lib, nrutx_eco_slow.lib,
       nrutx_eco_fast.lib, nrutx_shift_slow.lib, nrutx_shift_fast.lib
     - a timing model for FULL, ECO and SHIFT at the slow and the fast
       corner, each written in a session that holds its own corner alone
       (with both loaded, the fast view takes the slow clock-to-output).
       They hold the tree delay of each clock pin; setup, hold and
       clock-to-output arcs of every port timed on clk_core or clk_cfg,
       related to the mode's clock port (clk_pll in FULL, clk_sr in ECO,
       clk_scan in SHIFT); the DFE outputs against clk_dfe (clk_scan in
       SHIFT); and the checks of rst_n, dfe_rst_n and mode_eco. clk_core
       and clk_cfg are made inside the block, so the model is written with
       their registers on the port clock through the switch, the test
       bypass and the clk_cfg gate: an arc of an AXI4-Lite or grant port
       counts from the port clock's rising edge, and that clk_cfg takes
       only every second edge stays a clock of the top's constraints. They
       rest on the typical-only SRAM views, so their figures are estimates
     - the port drive, which the model would otherwise count into every
       arc; the pins that the mode holds constant (test_mode, scan_en, and
       the clock ports that the mode doesn't use); and the AXI4-Lite bits
       that no register reads or drives: s_axi_araddr[1:0] and
       s_axi_awaddr[1:0] (word addresses), s_axi_bresp[0] and
       s_axi_rresp[1:0] (constant)
   * - Spare list
     - nrutx_spares.txt
     - every spare cell by instance, master, cluster, kind, lower-left
       corner and orientation, generated from the final database
     - the tie nets, which follow from the names (see Spare cells)
   * - Pin order
     - nrutx_pin_order.txt, nrutx_notch_pins.txt
     - every signal pin by edge with its centre and layer, and the ``lbt_``
       pins in order along the notch
     - the supply pins, which are in the LEF
