===========================
nrutx implementation notes
===========================

These notes give the reasons behind the implementation choices of
releases 1.3 to 1.5: where the scan chains run, how much margin the flow's
hold repair keeps, which cells it may use, where the SRAMs take their clock,
how the spare cells for metal-only changes are laid out, why synthesis
leaves one flip-flop for each register and how release 1.5's metal-only ECO
is made. The settings are in flow/backend.mk, flow/backend/cts_post.tcl,
flow/spares.tcl, flow/synth_flop_copies.tcl and eco/symbols_refusal.

One flip-flop for each register
===============================

Release 1.4.1 changes synthesis only, so that every register of the RTL is
one flip-flop of the netlist, under its RTL name. Yosys' memory pass takes
the address register of a small array that the RTL reads with a registered
index into the array's read port, and the memory map then builds that
port's address register again as a flip-flop of its own, beside the
register that the RTL names and that the rest of the logic still reads. The
copy has the same D net and clock, so from any state in which the two agree
they agree for ever; but nothing in the netlist makes them agree before the
first clock edge under reset, and the RTL has no such state. In the
transmit controller five registers are read so: oldest, event_read[0..2]
and sel_grant (grant_size[sel_grant] and the other grant fields,
event_entry[event_read]). Releases 1.1 to 1.4 carried the five copies as
flip-flops _84406_ to _84410_.

flow/synth.tcl runs the stock ORFS synthesis and then merges each
flip-flop without an RTL name into the named flip-flop of equal type, D
and clock, keeping the name (flow/synth_flop_copies.tcl); the netlist
falls from 7,960 to 7,955 flip-flops and is proved equal to the one before
by signoff's equiv check (run r21). Flip-flops that share a D net but all
carry RTL names are separate registers and stay: one group of 38 bits of
the IFFT's complex multipliers (partial_a, partial_b and one vector_im bit)
whose D synthesis ties low, since the RTL never sets them. A copy with no named twin, or with several, stops synthesis
(tests/flow/flop_copies fails on both). The RTL is unchanged.

Hold margin
===========

The flow repairs hold in sessions that hold both corners and the flow's own
SDC, with estimated parasitics at the tree stage and global routing, and
with the routed SPEF in the closure stage. Sign-off reads one mode and one
corner at a time. The repair margin must cover the gap between the two on
the same database, so we measured it on release 1.2's final database (run
r13): scripts/hold_gap.tcl writes the flow's hold slack of every endpoint
in each corner, and scripts/hold_gap.py sets it beside signoff's slack of
the same endpoint in every mode.

.. list-table:: Flow hold slack minus signoff hold slack, endpoints within 40 ps of failing
   :header-rows: 1

   * - Mode
     - Corner
     - Endpoints
     - Largest
     - 99th percentile
     - Median
   * - FULL, ECO, SHIFT
     - FF
     - 11,925
     - 2.69 ps
     - 0.97 ps
     - 0.00 ps
   * - FULL, ECO, SHIFT
     - SS
     - 6
     - 2.09 ps
     - 2.09 ps
     - 0.00 ps

Two groups are left out of the figure, because the flow's SDC does not time
their hold as SHIFT does: the DFE side's registers, which take clk_scan in
SHIFT but are a bounded crossing from clk_core in the flow, and the first
stages of the synchronizers. The closure stage repairs both under the SHIFT
constraints (flow/backend/eco.tcl). The margin of release 1.3 was
therefore 3 ps, the next whole picosecond above 2.69 ps. The 15 ps of
releases 1.1 and 1.2 had never been measured, and it padded scan hops that
sign-off passes (run r14). The 10 ps hold uncertainty and the 5% OCV of the
specification are unchanged.

The gap depends on the tree, so it is measured again on each release's
final database. On release 1.3's (run r17) it was 3.08 ps at FF and
0.88 ps at SS, so release 1.4 repairs with a 4 ps margin.

Delay cells
===========

The tree stage repairs setup first with the flow's cell list, and then hold
with the kit's HB delay cells allowed. The repair takes one cell type for
the whole pass, the one with the most delay per area, which is HB4xp67: it
adds 38.6 ps at FF against a BUFx2's 13.2 ps for 0.102 um2 against 0.073 um2
(run r14). The HB cells go back on the don't-use list right after, so
no later repair uses them as drivers. The global-route stage sets the flow's
list again, so its few hold buffers are BUFx2.

Scan order
==========

The chains are stitched after global placement, before the tree exists, in
10 um strips by clock net, with a lockup latch wherever a chain changes
clock branch. In release 1.2 this left 3,239 of the 7,915 hops between two
clock leaves. Once the tree is built, flow/backend/scan_order.tcl walks each
run of flops between two lockup latches again: the run keeps its flops and
its place in the chain, its flops are grouped by leaf, the leaves follow in
falling order of clock arrival at the fast corner, so that a step between
leaves never goes to a later clock, and the flops of a leaf follow by
nearest neighbour. A chain's first and last flop stay clk_core registers
that are not a synchronizer's first stage. Buffers that placement had put
on scan nets and that drive nothing afterwards are removed.

SRAM clocks
===========

The fakeram views ask 50 ps of hold on every input, so the SRAMs are
clocked early in the span of the registers' arrivals. Each SRAM has a
buffer of its own (BUFx12) beside its clock pin. The tree stage drives it
from the input net of one of the eight leaf buffers nearest the pin, the
one that brings the SRAM clock nearest to the tenth percentile of the
clk_core registers' arrivals, measured for each candidate. The SRAM clock
thus comes from the level of the tree that clocks its neighbours, and the
skew measure, which counts register and SRAM clock pins, stays that of the
registers.

Two earlier plans failed. In release 1.3 the SRAM buffer hung on one of
the nearest tree nets, which near most SRAMs are leaf outputs, so eleven
SRAMs came one buffer after a leaf and later than every register (68.2 ps
of skew at SS, run r16). With the buffer beside the leaf buffer instead
(run r18), the four SRAMs 44 to 57 um from any leaf buffer came up to
13 ps after the last register once routed: their long wire ran into the
clock pin's 25 fF, which the tree's estimate undervalues. Beside the pin,
the long wire loads only the buffer's input. In release 1.4 (run r19) the
SRAM clocks arrive at 296.5 to 313.6 ps against the registers' 287.7 to
325.8 ps (FULL, SS), the skew measure is 38.1 ps, and 6 hold cells sit at
SRAM inputs (release 1.3: 155).

Spare cells
===========

Release 1.4 carries spare cells in the base layers, so that a later fix of
the function can be made by changing metal and vias only. They are placed by
flow/spares.tcl right after the power grid, as fixed cells, so that global
placement and legalization work round them.

Kinds of change
---------------

We expect a metal fix in this design to be one of the following, each a few
gates next to the logic it changes:

- an enable gated by another condition, or inverted (AND2, NAND2, NOR2, INV)
- one more bit in a compare (XNOR2, folded into the compare with NAND3 or
  AND2)
- one more leg of a mux (AO22, or AOI22 with an INV)
- a new register with an enable or a reset (DFFHQNx1 with AO22 as its hold
  mux, or DFFASRHQNx1 for an asynchronous reset; both flops give QN, so an
  INV follows)
- a status bit that sticks until cleared (AO21 as set or hold-and-not-clear,
  an INV and a flop)
- a constant for a new input (TIEHI, TIELO) and a buffer to restore drive
  after a long new wire (BUFx2)

Cluster
-------

One cluster covers each kind of change above at least once and the most
common two-input gates twice. Its 16 cells stand in two abutted rows, about
3.7 um wide, every cell RVT.

.. list-table:: One spare cluster
   :header-rows: 1

   * - Cell
     - Count
     - Width (um)
     - Used for
   * - INVx1
     - 2
     - 0.162
     - inverting an enable or a flop's QN
   * - BUFx2
     - 1
     - 0.270
     - drive after a long new wire
   * - NAND2x1
     - 2
     - 0.324
     - gating, compare trees
   * - NOR2x1
     - 1
     - 0.324
     - gating
   * - AND2x2
     - 1
     - 0.324
     - gating
   * - NAND3x1
     - 1
     - 0.594
     - compare trees, three-input enables
   * - AO21x1
     - 1
     - 0.324
     - sticky status bit
   * - XNOR2x2
     - 1
     - 0.594
     - compare bit
   * - AOI22x1, AO22x1
     - 1 each
     - 0.540, 0.486
     - mux leg, register enable
   * - DFFHQNx1
     - 1
     - 1.080
     - new register
   * - DFFASRHQNx1
     - 1
     - 1.404
     - new register with reset
   * - TIEHIx1, TIELOx1
     - 1 each
     - 0.162
     - the cluster's own ties, and constants for a fix

A cluster takes 1.954 um2. Every input is tied by the cluster's own tie
cells, the DFFASRHQNx1's set and reset high and every other input low, the
flops' clocks and data included. Outputs stay open. The gates, the ties and
the two tie nets are don't-touch, so that no repair or buffer removal takes
them. The flops are not, because a don't-touch flop stops the clock tree
builder; they sit on no clock and no scan net, and no repair step sizes a
flop whose pins are all constant.

Pitch
-----

A spare is useful only if the wire to it and back fits the timing of the
path it joins. At SS a NAND2x1 loses 6.4 ps per fF of load, and M2 and M3
carry about 0.17 fF per um, so 25 um of new wire costs a gate about 27 ps
and its own RC adds 2 ps more. A fix that takes a spare 25 um away and comes
back adds two such legs, about 60 ps, which is the worst setup slack of
release 1.3 (+56.1 ps at FULL SS). Most paths have much more, and a fix on a
tight path can take a nearer cluster. Every placed standard cell therefore
has a spare of every kind within 25 um, Manhattan.

Staggered points, 2p apart along a line with lines p apart and every second
line offset by p, are the centres of diamonds of Manhattan radius p that
tile the plane. The script lays such a lattice with p = 20 um over the core
and moves each point to the nearest free slot on two neighbouring rows
within 12 um, which keeps clusters off the notch, the macros and their
halos, since rows stop there. Sample points every 2 um along every fourth
row then find every place farther than 21 um from a cluster centre, and each
gets a cluster at the nearest free slot. The 4 um between 21 and 25 um
cover the cells' offsets inside a cluster (2 um at most) and the sampling
step.

The rows cover 23,440 um2, one lattice cluster per 2p2 = 800 um2. The
lattice puts 45 clusters on rows, and the channels between the macros and
the rows along their edges need 31 more, because a lattice point that falls
on a macro is lost. The 76 clusters hold 1,216 cells and 148.5 um2, 2.0% of
the standard-cell area, inside the 1% to 2.5% planned. The cell area goal
of signoff/nrutx.toml rises from release 1.3's 7,350 um2 to 7,450 um2 to
take them.

Metal-only ECO
==============

Release 1.5 was release 1.4.1's routed database with the symbols refusal
change wired from spare cells, and no cell added, removed, moved or
resized, fill included. Release 1.6 is built from source with that change in
the RTL, so the ECO is no longer part of the build or of CI. Its scripts,
patches, make file and sign-off configuration stay in eco/ and signoff/ as
the procedure for the next metal-only change, and they run at the commit
that declared release 1.5 (9c83057), where the make file is included. The
ECO has three steps.

Insertion point
---------------

No tool computes a functional patch, so we find by search where the change
joins the routed netlist. The patched RTL is synthesized with the base
settings, and eco/eco_point.py compares every register's next state in that
netlist with the routed one. A register is suspected when its next state
reads other registers or ports than before, or differs on a random state,
and SAT in Yosys decides each suspect. Three registers change:
u_regs.b_resp[1], u_regs.flags[4] and u_regs.push_toggle_reg. Every net
that all three read is then tried as the insertion point: the hand-mapped
function is joined there, and SAT must prove that each register and output
that the net reaches then takes the patched netlist's next state. Of the 24
nets tried, exactly one is proved. It carries the old reserved set-up term,
which the new term joins with an OR. The net and its driver are found again
by query at every run, so no generated name is typed into a script.

Mapping
-------

SYMBOLS holds 0 or 15 exactly when its four bits are equal, which three
XNOR2 compares and an AND2 give. The compares read the registers' QN
outputs, which gives the same result. The OR with the insertion net is the
B input of an AO21 whose A inputs take the AND2 and the third compare. The
insertion net then passes one gate on its way to its old load. A first
mapping with a NAND3, an INV and a NAND2 put two gates and a 35 um detour
there, and the placement estimate gave u_regs.flags[4] -4.5 ps of setup
against +61.2 ps with the AO21.

Each mapped cell takes the free spare of its kind nearest the middle of
what it connects to, counting the insertion net's loads for the last one.
The choice and its distances are in the ECO's log and in the run record.

Routing
-------

OpenROAD refuses to connect or disconnect a dont_touch instance or net, and
flow/spares.tcl marks every spare and tie net dont_touch. The script clears
the flag on each spare and tie net that it rewires, while it rewires them,
and sets it again. Only the nets whose pins changed lose their wires: the
four SYMBOLS register outputs, the insertion net, the five new spare outputs
and the tie nets of the three clusters used. The incremental global route
gives guides for those 13 nets, and the detailed router routes them. The
frozen check then counts the nets whose wires differ from release 1.4.1's.

Hold cells
==========

.. list-table:: Hold cells by class, release 1.2 (run r14 on r13's database) and release 1.3 (run r16)
   :header-rows: 1

   * - Class
     - Release 1.2
     - Release 1.3
   * - scan SI
     - 3,427
     - 1
   * - hold cell driving a hold cell
     - 1,312
     - 135
   * - SRAM input
     - 422
     - 155
   * - logic
     - 1,610
     - 1,002
   * - total (area)
     - 6,771 (502.8 um2)
     - 1,293 (127.0 um2)
