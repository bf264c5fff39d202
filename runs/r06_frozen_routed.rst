r06: the frozen RTL routed to GDS, with its hand-off views
=========================================================

``make views`` on commit fd617d9 (the frozen RTL of commit 26076ec, the
front end of run r03 and the back end of commits 46047b0 and fd617d9) took
the placed database of run r03 through the clock tree, global route,
detailed route, fill, the final report, the GDS and the hand-off views, in
60.6 minutes at 8 threads. The stages are the stock ORFS stages with the
hooks in ``flow/backend/``; the global-route repair that stopped run r05
(DPL-0036) passed here, because the SRAM clock pins now hang on leaf
buffers of their own beside the register tree (``cts_post.tcl``), which
brought the tree's hold buffers from 7,381 to 5,903.

Flow figures (flow SDC, both corners in one session, from ``nrutx_report``
in each stage's log):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS (ps)
     - Hold WNS SS / FF (ps)
     - Cells
     - Hold buffers
   * - clock tree, before repair
     - -72.8 (TNS -13,559)
     - -38.9 / -104.9
     - 46,644
     - 0
   * - clock tree
     - +0.3
     - +18.0 / +6.1
     - 52,555
     - 5,903
   * - global route
     - +0.7
     - +16.5 / +15.0
     - 52,874
     - 6,222
   * - final (extracted)
     - +9.0
     - -0.9 / -1.0 (TNS -1.3 / -1.0)
     - 52,874
     - 6,222

Global route: no overflow on any layer (M2 23.9%, M3 19.4%, M4 10.5%,
M6 11.0% of their resources), 382,397 um of wire. Detailed route: 13,623
markers in the first pass, 1 left after its 20 iterations, 0 antenna
violations; that marker is left to the ECO stage, which has not run on
this database.

``make report-physical-final`` (scripts/report_physical.tcl) on the final
database, every line PASS (``r06/report_physical.txt``):

.. code-block:: text

   utilization over the L 55.1% (cells 7571 um2, macros 15098 um2, L 41162 um2)
   SLVT share 2.8% (1485 of 52874 cells) (limit 25%)
   FULL slow: clk_core skew 47.4 ps over 7639 registers and 13 SRAM clock pins (limit 80 ps)
   FULL slow: insertion from clk_pll to clk_core's sinks 270.6 to 318.0 ps (limit 350 ps)
   FULL slow: insertion from clk_pll to clk_cfg's 243 registers 298.6 to 309.2 ps (limit 420 ps)
   ECO slow: insertion from clk_sr to clk_core's sinks 282.9 to 330.3 ps (limit 350 ps)
   ECO slow: insertion from clk_sr to clk_cfg's 243 registers 310.9 to 321.5 ps (limit 420 ps)

The hand-off views were written by the ``nrutx-views`` target into
``build/views``: GDS, LEF with the L outline, the netlist, the SPEF of each
corner, the FULL, ECO and SHIFT SDC, the notch pin list, and Liberty for
FULL and ECO at SS and FF, each in a session of its own corner.

Signoff
-------

``signoff run signoff/nrutx.toml -j 8`` ran whole on this database
(16:28 to 17:05 UTC); its verdicts and failures are in
``r06/signoff_verdicts.txt`` and the first paths of its SS reports in
``r06/worst_paths.txt``:

.. code-block:: text

   SIGNOFF FAIL nrutx (not signed off): 21 passed; failed: gatesim, slack, clocks;
   open: rtl, crossings, routing, electrical, record

21 checks pass, DRC, LVS, IR drop, power (119.27 mW), equivalence, bench,
coverage, mutants, constraints and exceptions among them. Every FULL and
ECO slack item passes at SS, TT and FF (worst paths in its reports +73.8 ps
FULL SS setup, +33.1 ps ECO SS setup, +4.0 ps hold). gatesim passes every
bench run and fails only because its pending row matches nothing, and
clocks fails the same way for the switch flops' tree row (fixed by commit
46047b0); both rows are gone from signoff/pending. The misses that remain:

- SHIFT hold -0.145 ns at SS on the 8 FIFO Gray pointer bits into their
  synchronizers' first stage; SHIFT output hold -0.049 ns at scan_out[7];
- clock slew 71.4 ps against 60 ps at TT on 3 pins, u_clocks.mode_stage0
  first (new in r06);
- electrical: 34 to 36 SE pins over 0.32 ns (scan_en), and scan_in[1],
  scan_in[5], scan_out[7] with no port buffer;
- crossings: scan_out[7] from a clk_dfe register (the separate
  ``--only crossings`` run after the entry changes of this commit left
  only that one);
- rtl: 135 of 8,457 registers and one twiddle address input differ from
  the RTL under signoff's comparison, not yet read through;
- routing: one M4 spacing marker at u_rom1's pins;
- record: no row in runs/signoff.csv yet.
