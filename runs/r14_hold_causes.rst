r14: hold cells of release 1.2 and what needs them
===================================================

Release 1.2's final database from run r13 holds 6,771 hold cells
(502.8 um2): 6,706 from repair_timing (hold<N>), 49 SHIFT delay buffers
from the closure stage (nrutx_shift_hold_<N>) and 16 from the push refusal
ECO (push_refusal_hold_<N>). They are 6,457 BUFx2 and 314 HB4xp67. We
followed every string of hold cells forward to where it ends and asked, for
a sample of strings, which mode and corner needed the cells and which part
of the hold check sets the need.

What was run
------------

* ``scripts/report_hold_cells.tcl`` on the database, which classes every
  hold cell by where its string ends (runs/r14/hold_cells_release_1_2.txt).
* ``scripts/hold_causes.tcl`` once per mode (FULL, ECO, SHIFT) at 1 thread,
  in an FF session that reads the kit's FF Liberty, the fakeram views, the
  database, its SPEF and the mode's SDC after /opt/signoff/sdc.tcl with
  ``::clock_tree_built`` set, as signoff loads a session. It writes one
  worst hold path per sampled string, through the output of the string's
  last cell, and the scan hops of every chain.
* ``scripts/hold_causes.py`` on that output and on signoff's per-endpoint
  hold slack of r13 for all nine modes and corners
  (runs/r14/hold_causes_release_1_2.txt).

The sample is 200 strings per group, taken at even steps of the sorted
names, 775 strings in all. A sampled chain also counts in the class of its
end. The session's slack agrees with signoff's at FULL FF within 0.0 ps at
the median and 2.1 ps at the 90th percentile over 771 endpoints.

Causes by class
---------------

The mode and corner is the one with the least signoff hold slack at the
string's endpoint. The parts are medians at FF in that mode, in ps. Skew is
the capture minus launch clock arrival with CRPR, and data is the data path
delay without the hold cells. The need is skew plus library hold plus
uncertainty minus data, so a negative need means the path meets hold
without its hold cells.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
     - Needed in
     - Skew
     - Library hold
     - Data
     - Need
     - What sets the need
   * - scan SI
     - 3,427
     - 255.8
     - FULL FF (259 of 260)
     - 6.3
     - 7.1
     - 31.8
     - -9.5
     - the flow's 15 ps hold margin, reached more often on hops between clock leaves
   * - hold chain
     - 1,312
     - 98.1
     - FULL FF (251 of 263)
     - 16.8
     - 7.6
     - 50.4
     - 7.2
     - clock skew, and the 50 ps SRAM hold on the strings that reach a macro through other buffers
   * - SRAM input
     - 422
     - 30.8
     - FULL FF (194 of 200)
     - 12.7
     - 50.0
     - 47.7
     - the macros' 50 ps library hold
   * - logic
     - 1,610
     - 118.1
     - FULL FF (293 of 315)
     - 22.8
     - 7.4
     - 61.8
     - 9.1
     - clock skew between leaves and clocks
   * - total
     - 6,771
     - 502.8
     -
     -
     -
     -
     -
     -

Uncertainty is 10.0 ps in every class. Of the chain cells, 966 end at logic
and 346 at a scan SI pin. ECO and SHIFT need only a few strings each
(at most 14 of a class), and no sampled string is needed at SS or TT.

Candidate causes
----------------

**Scan hops between clock leaves: confirmed, but not as the need itself.**
The chain file has 4,669 hops within one clock leaf, of which 1,404 (30.1%)
are padded, and 3,239 hops between leaves, of which 2,206 (68.1%) are
padded. In the sample, a hop between leaves has 8.5 ps of skew against
1.2 ps within a leaf. Both kinds still meet hold without their cells at
routed FF (need -7.0 and -12.4 ps at the median). They were padded because
repair_timing works to HOLD_SLACK_MARGIN (15 ps in flow/backend.mk), and
a bare scan hop with about 32 ps of clock to Q and wire falls just under
it. The extra skew between leaves pushes more hops under that margin.

**The SRAM inputs' 50 ps hold requirement: confirmed.** Every sampled
SRAM string ends at a pin with a 50.0 ps library hold, and the need is
26.2 ps at the median (16.2 to 39.9 ps from the 10th to the 90th
percentile). The padding of 54.3 ps is the largest of any class.

**BUFx2 strung where one delay cell would do: confirmed for about half.**
Strings of BUFx2 only have these lengths: 493 of two cells, 217 of three,
19 of four, 28 of five, 11 of six, four of seven and one of eight. A BUFx2
adds 13.2 ps at FF and an HB4xp67 adds 38.6 ps. Of 239 sampled BUFx2
strings of two or more cells, 117 add no more than one HB4xp67 would.
A BUFx2_ASAP7_75t_R takes 0.073 um2 and an HB4xp67_ASAP7_75t_R 0.102 um2,
so each of those strings would also shrink, by at least 0.044 um2. The
replacement itself was not tried.

**clk_core registers into clk_cfg registers early at FF: refuted.** The 25
sampled clk_core to clk_cfg paths have 1.7 ps of skew at the median and
would meet hold by 69.8 ps without their cells. The reverse direction
(clk_cfg to clk_core, 53 paths) has 26.5 ps of skew and meets hold by
15.5 ps without its cells. The clk_cfg gate does not make either side
arrive early enough at FF to need padding.

Not checked
-----------

* The parts were measured at FF only. SS and TT come from signoff's slack
  alone, which shows no sampled string needed there.
* The flow's own view at repair time (after the tree, with placement
  parasitics and both corners in one session) was not rebuilt, so the
  paths that meet hold without their cells at routed FF, most clearly
  clk_core to clk_cfg, were not traced to the session that padded them.
* A string ends at the first sink that is not a hold cell. Strings that
  continue through a placement buffer (place<N>) into another hold cell
  count as two strings.
* 953 hold cells drive more than one sink and 363 reach more than one
  class. Each is classed in the order scan SI, SRAM input, logic.
* The session reads the kit's SEQ Liberty, while signoff reads its own
  copy of it. The slack comparison above bounds the difference.
