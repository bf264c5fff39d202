===========================
nrutx implementation notes
===========================

These notes give the reasons behind the hold repair of release 1.3: where
the scan chains run, how much margin the flow's hold repair keeps, which
cells it may use, and where the SRAMs take their clock. The settings are in
flow/backend.mk and flow/backend/cts_post.tcl.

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
constraints (flow/backend/eco.tcl). The margin is therefore 3 ps, the next
whole picosecond above 2.69 ps. The 15 ps of releases 1.1 and 1.2 had never
been measured, and it padded scan hops that sign-off passes (run r14). The
10 ps hold uncertainty and the 5% OCV of the specification are unchanged.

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

The fakeram views ask 50 ps of hold on every input. Each SRAM has a leaf
buffer of its own beside its clock pin. The tree stage drives it from the
one of the eight tree nets nearest the pin that brings the SRAM clock
nearest to the earliest clk_core register plus 5 ps, measured for each
candidate, so that the skew measure, which counts register and SRAM clock
pins, and the insertion delay do not grow.

This part did not work as planned. Near every SRAM but the slot 0 pair of
the candidate store, the only tree nets are leaf outputs, so the SRAM clock
comes one buffer after a leaf. The tree stage's estimate put those clocks
inside the registers' spread, but once routed (run r16, FULL at SS) the
registers span 263.7 to 302.2 ps and eleven SRAMs are clocked at 314.4 to
331.9 ps, later than every register. They set the skew measure at 68.2 ps
(release 1.2: 58.4 ps) and ask more hold at the SRAM inputs, not less. The
SRAM input class still fell from 422 to 155 hold cells, because of the
lower margin and the delay cells. Driving each SRAM's buffer from a leaf
buffer's input net, beside the leaf buffer, would clock it with that leaf's
registers; this was not tried in release 1.3.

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
