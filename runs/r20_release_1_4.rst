r20: release 1.4
================

Run r20 is release 1.4's release run: one ``make signoff
SIGNOFF_ARGS=--record`` at 8 threads in a fresh clone with an empty build/
(a link to an empty folder) and an empty HOME, with the locked limits beside
it. The clone started at 3fc782e and built every stage from synthesis. Its
closure stage then proved to carry r19's hold miss, so the run was stopped
during its signoff run, the clone was pulled to c9ca24b (closure stage with
hold at the loads, and the views that the working checkout had built with
it), and ``make signoff SIGNOFF_ARGS=--record`` ran again: the stage records
kept synthesis to the finish stage by content, and the closure stage, the
views, the own checks and the signoff run ran anew. The clone was pulled
twice more while the own checks ran, for signoff/pending only, and ended at
266a0c0. The run took 47 minutes after the restart. The views it built equal the committed ones (signoff's rebuilt
check).

Verdict
-------

.. code-block:: text

   PASS  lock, rebuilt (10 of 10), placement, size, structure, grid, design, crossings,
         parasitics, electrical, slack (63 of 63), corners, lvs, bench, coverage, macros,
         constrained, clocks, sdc, exceptions, power, ir, routing, gatesim, equiv, drc,
         mutants, goals (6 of 6)
   FAIL  rtl          6 of 7 items passed
         fail random: 1 differences from the RTL in 64 random runs of 20000 cycles: u_txctl.slot_mask[0][1] in cycle 0 [open: ...]
   figures: cell_area_um2=7352.7 power_mw=119 setup_slack_ns=0.050088 hold_slack_ns=0.004148
   SIGNOFF OPEN nrutx (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, levels, faults, record

The rtl miss is listed in signoff/pending. Every own script passed
(runs/r20/own_checks.txt).

Targets of release 1.4
----------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Bound
     - r20
   * - Spare area, share of the standard-cell area
     - 1% to 2.5%
     - 148.5 um2, 2.02%
   * - Farthest placed standard cell from a spare of each kind
     - 25 um
     - 22.0 um (inverter), 21.1 to 21.8 um for the others
   * - Cell area (goal), power (goal)
     - 7,450 um2, 119.3 mW
     - 7,352.7 um2, 119.00 mW
   * - SRAM clock pins inside the clk_core registers' span
     - FULL and ECO, SS and FF
     - inside in all four (FULL SS 296.6 to 313.6 against 287.7 to 325.8 ps)
   * - Skew, registers and SRAM clock pins, SS
     - 60 ps
     - 38.1 ps (FULL and ECO)
   * - Insertion from a source pin, to clk_cfg's registers
     - 350 ps, 420 ps
     - 325.8 ps, 312.4 ps
   * - Hold cells at SRAM inputs
     - fewer than 155
     - 51
   * - Hold cells, on strings to a scan input
     - 3,000, 1,000
     - 994, 5
   * - Flow/signoff hold gap, margin
     - margin at least the larger gap
     - 2.53 ps on this database, 3.08 ps on release 1.3's; margin 4 ps

Hold cells by class (scripts/report_hold_cells.tcl): scan SI 5, hold chain
56, SRAM input 51, logic 882. The closure stage's delay cells at the loads
are 111 BUFx2 of them. SRAM input cells rose from r19's 6 to 51 because the
closure stage now pads SRAM data pins at the pin rather than behind a
shared driver.

Figures against release 1.3
---------------------------

runs/r20/figures_release_1_3_vs_1_4.rst holds every signoff figure of r16
and r20 side by side (scripts/compare_figures.py). The figures that got
worse:

* Setup at FULL SS fell from +56.1 to +50.1 ps. The worst path is still the
  clock switch's half-cycle path from u_clocks.select_eco; the new tree
  clocks the registers later (287.7 to 325.8 ps against 263.7 to 302.2 ps),
  which that path's clk_pll first stage does not follow.
* Cell area rose from 7,239.8 to 7,352.7 um2, the spare clusters' 148.5 um2
  less 35.6 um2 of fewer hold cells; the goal is 7,450 um2.
* SRAM input hold cells rose from r19's 6 to 51 (release 1.3: 155), as above.

Power (119.00 mW), IR drop (1.45%), clock slew (48.2 ps at TT, from 49.2)
and hold (+4.1 ps at FF, from +3.2) held or improved.

What failed or went unchecked
-----------------------------

* rtl: the random runs' difference in u_txctl.slot_mask[0][1] (signoff/pending).
  The cause is not found. Release 1.3's database passes the check with the
  draws 0 to 3, run r18's passed with draw 0 and failed with draw 1, and
  r20's database with all 1,216 spare cells and their tie nets removed
  fails in the same way at draw 0, so the spares are not the cause. The
  final netlist is proved equal to the synthesized netlist, which equals
  release 1.3's apart from source paths.
* The crossing search's gap on the clock switch's enable nets stays a
  'tool:' row; scripts/check_sr_select.tcl passed in every mode.
