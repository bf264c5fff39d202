r11: long clock leaves split at the tree stage, SIGNOFF PASS
============================================================

Run r11 is ``make signoff SIGNOFF_ARGS=--record`` at 8 threads in a copy of
r10's clone (``build/`` included), moved forward to commit 4567c81 (the
leaf split in ``flow/backend/cts_post.tcl``) and later to c2bc336 and
125200d, as below. Every stage before the clock tree found its inputs
unchanged by content and kept r10's results, so synthesis, floorplan and
placement are r10's; the clock tree, routing, the final database, the ECO
stage, the views, the own checks and the whole signoff run are this run's.

Cause
-----

r10 missed one limit, clock slew at TT: 73.5 ps against 60 ps on 10 clock
pins of the leaf ``clknet_leaf_3_clk_cfg`` (``u_regs.abort_mode_seen``
first). An own STA session on r10's sign-off database and TT parasitics
listed the slew at every register clock pin with its leaf net and the
spread of that leaf's sinks:

.. list-table::
   :header-rows: 1

   * - Leaf (r10)
     - Sinks
     - Spread (um)
     - Half perimeter (um)
     - Worst clock pin slew at TT (ps)
   * - clknet_leaf_3_clk_cfg
     - 40
     - 21.4 x 57.5
     - 78.9
     - 73.5
   * - clknet_leaf_123_clk_core_regs
     - 40
     - 16.5 x 37.0
     - 53.5
     - 55.3
   * - clknet_leaf_91_clk_core_regs
     - 40
     - 21.2 x 17.3
     - 38.4
     - 52.3
   * - clknet_leaf_101_clk_core_regs
     - 40
     - 26.3 x 7.8
     - 34.1
     - 51.4

The tree builder clusters up to 40 sinks within 60 um, and the flow
estimates every clock wire on M5 (19 ohm/um in the platform's RC), while a
leaf is routed mostly on M2 and M3 (46 and 36 ohm/um). A leaf as tall as leaf 3 is
therefore much slower once routed than its estimate. The ECO stage's leaf
split of r09 and r10 cured it on the routed database but displaced cells
there, after which the router lost a pin's access (DRT-1231) and stalled.

Fix
---

``cts_post.tcl`` now cuts every leaf whose sinks spread over more than
50 um of half perimeter in two along its longer side, right after the tree
is built and before the clk_cfg gate, the SRAM clock pins and the DFE
delay line are balanced against it. The far half goes on a new BUFx12 leaf
buffer driven like the first, both buffers move to the middle of their
halves, and the detailed placement after the tree's repair legalizes them,
so the router sees an ordinary placement. Six leaves were cut
(``4_1_cts.log``)::

   nrutx cts: clknet_leaf_3_clk_cfg spread over 21.4 x 57.5 um, 20 sinks moved to nrutx_clock_leaf_0
   nrutx cts: clknet_leaf_123_clk_core_regs spread over 16.5 x 37.0 um, 20 sinks moved to nrutx_clock_leaf_1
   nrutx cts: clknet_leaf_144_clk_core_regs spread over 8.2 x 43.7 um, 20 sinks moved to nrutx_clock_leaf_2
   nrutx cts: clknet_leaf_150_clk_core_regs spread over 32.8 x 19.7 um, 20 sinks moved to nrutx_clock_leaf_3
   nrutx cts: clknet_leaf_175_clk_core_regs spread over 38.7 x 18.9 um, 20 sinks moved to nrutx_clock_leaf_4
   nrutx cts: clknet_leaf_190_clk_core_regs spread over 38.2 x 17.3 um, 18 sinks moved to nrutx_clock_leaf_5

Flow figures (flow SDC, both corners in one session):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS (ps)
     - Hold WNS SS / FF (ps)
     - Cells
   * - clock tree
     - +4.2 (r10 +4.4)
     - +25.1 / +8.5
     - 52,884
   * - global route
     - +3.4 (r10 +6.6)
     - +32.8 / +15.0
     - 53,153
   * - final, base (0 router violations)
     - +18.9 (r10 +43.7)
     - +14.9 / +1.4
     - 53,153
   * - final, after the ECO (0 router violations)
     - +18.8 (r10 -56.0 on scan_en)
     - +29.7 / +9.6
     - 53,518

Global routing had no overflow, and the router ended the base database and
the ECO stage with 0 violations. The ECO stage buffered test_mode, added 49
delay buffers ahead of synchronizer first stages for SHIFT hold, and
rerouted without DRT-1231. On the base database with the flow's parasitics
the worst register clock pin at TT read 53.6 ps (``u_ifft.u_transpose_out.
position1_1[30]``, leaf 101); leaf 3's registers are no longer at the top of the list.

Hand-off views, and the restart
-------------------------------

The same run first wrote the views with commit 8218179, which deletes the
generated clocks clk_core and clk_cfg before ``write_timing_model`` so that
every port timed on them gets arcs. Copied into the checkout,
``scripts/check_views_arcs`` passed FULL and ECO (254 of 266 pins with
arcs) and failed SHIFT (149): with scan_en holding the clk_cfg gate's test
enable at 1, OpenSTA passes no clock through the gate, so the clk_cfg
registers were unclocked. The run was stopped during its own checks,
before signoff started; commit c2bc336 sets the test enable to 0 at the
gate's pin alone for the SHIFT view and for ``scripts/report_paths.tcl``,
and the same ``make signoff`` ran again. Every stage up to the ECO was kept
by content; the views were written again. Their text copies were committed
(afe3c11) and the clone moved forward to them, and to 125200d, which takes
the clocks row off signoff/pending, before the signoff run began.

``scripts/check_views_arcs`` was seen to fail on a bad input: on r10's
committed views it reported 210 pins a view without an arc (44 of 266 pins
had one, and 12 are listed with a reason), and
``tests/own/test_views_arcs.sh`` breaks copies of the views three ways (a
pin's arcs taken out, an arc on a listed pin, a view missing) and sees each
fail.

Results
-------

signoff's verdict (``r11/signoff_verdicts.txt``)::

   SIGNOFF PASS nrutx: 28 passed; not applicable: lock, frozen, antenna,
   levels, faults, record

lock was not applicable because the clone has no locked limits beside it
(its line is left out of the excerpt); in the checkout the lock check
passes, and CI runs it. record wrote 15 figures to runs/signoff.csv, which
is committed.

- clocks: slew at TT 53.6 ps at worst (limit 60), 0 of 7,963 pins over, in
  FULL, ECO and SHIFT; port skew and the tree pass.
- slack: 63 of 63 items; worst setup +67.2 ps (FULL, SS, the core reset's
  fanout into ``u_txctl.grant_amp[0][13]``), worst hold +13.7 ps (FF);
  SHIFT hold +24.7 ps (SS), +13.7 ps (FF).
- IR drop 1.36% (VDD) and 1.45% (VSS); power 119.30 mW at TT in the
  workload, 101.6 mW of it in the SRAM macros.
- DRC, LVS, routing (0 violations), rebuilt (the committed views equal the
  rebuilt ones), rtl, equiv, gatesim, crossings, bench, coverage and
  mutants pass.

The own checks of ``make signoff`` all passed: decision latency (6 cycles),
reset on the RTL and on the final netlist, mode switch on the RTL (500 ps)
and with the clock unit's routed cells and SDF (492 ps at SS), scan shift
through the 8 chains on the final database, and report_physical on the
final database (``r11/report_physical.txt``): clk_core skew 58.4 ps (SS)
and 52.6 ps (FF) against 80, insertion 342.7 ps from clk_pll (FULL) and
340.4 ps from clk_sr (ECO) against 350, clk_cfg's registers at 291.1 to
305.7 ps against 420 (r10: 315.6 ps at most).

The worst paths by group at SS in each mode are in
``r11/paths_full.txt``, ``r11/paths_eco.txt`` and ``r11/paths_shift.txt``
(``scripts/report_paths.tcl``), with their summaries in
``r11/worst_paths_summary.txt``. With the gate's test enable set at its pin,
SHIFT hold out of the clk_cfg registers reads +42.3 ps there (r10: -80.9 ps,
the OpenSTA artefact above).

What this run leaves
--------------------

- Insertion from clk_pll is 342.7 ps against 350 ps, 0.7 ps more than r10;
  a later tree change has little room.
- The setup margin at SS is 67 ps on the core reset's fanout, and the
  flow's own final setup fell from +43.7 to +18.9 ps between r10 and r11
  with the tree change alone.
- The figures rest on the SRAMs' typical-only views (slack, power, IR).
