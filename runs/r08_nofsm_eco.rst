r08: synthesis without FSM recoding, the macro gap and the ECO stage
====================================================================

Run r08 took the frozen RTL through the whole flow of commit 21ce3d4
(synthesis with ``-nofsm``, twiddle 1 1.08 um below twiddle 0) to the
finished database in 34 minutes at 8 threads, in a checkout of its own.
The ECO stage, the views, the own checks and a whole signoff run followed
on commit d157466 (``make signoff``, with ``make record-stages`` first so
that the finished stages stood). Two ECO attempts came before it and were
stopped (below).

The router left no violation on the base database, so the abutted twiddle
macros were the cause of the M4 marker of r06 and r07. Flow figures (flow
SDC, both corners in one session):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS (ps)
     - Hold WNS SS / FF (ps)
     - Cells
     - Hold buffers
   * - clock tree
     - +4.4
     - +25.9 / +8.5
     - 52,903
     - 6,161
   * - global route
     - +7.1
     - +28.8 / +15.0
     - 53,164
     - 6,419
   * - final, base
     - +29.5
     - +15.3 / +1.9
     - 53,164
     - 6,419
   * - final, after the ECO
     - +29.5
     - +34.8 / +9.7
     - 53,557
     - 6,761

ECO stage
---------

The first attempt repeated the port buffer naming fault of r07, since the
run's checkout predated its fix. The second repaired hold under the SHIFT
constraints with repair_timing and a 10 ps margin: it inserted 1,071
buffers, and the final report then read -444.2 ps of setup (TNS -44.6 ns)
at SS under the flow SDC, because the SHIFT repair cannot see FULL's
setup. The SHIFT step now puts delay buffers only ahead of synchronizer
first stages that miss hold in SHIFT, whose paths are crossings without a
hold relation in FULL and ECO. In the third attempt that took 47 buffers;
with the flow SDC's hold repair (15 ps margin) the stage touched 1,841 nets,
and the router finished with no violation.

Sign-off
--------

The whole run (``r08/signoff_verdicts.txt``) passed 22 checks, DRC, LVS,
rtl, equiv, gatesim, IR drop, power (119.24 mW), bench, coverage and
mutants among them. Every item of slack, electrical and routing passed;
those checks and rtl failed only because their pending rows from r06 no
longer matched a miss. Left:

- crossings: one unlisted crossing, ``u_clocks.sr_enable`` (clk_sr) into
  ``u_clocks.select_eco`` (clk_pll) in FULL. The RTL loads select_eco from
  sr_enable only while core_rst holds after rst_n, which the synthesis with
  FSM recoding had hidden. It is now listed as a crossing of scheme other,
  with that reason (commit 18c1634).
- clocks: 7 clk_cfg clock pins at up to 70 ps of slew at TT against 60, on
  the leaf ``clknet_leaf_3_clk_cfg``, whose 41 sinks spread over 21 x 57 um.
  The ECO stage now splits a leaf whose sinks pass 60 ps at the slow
  corner. Tried on this database with placement parasitics, it split three
  leaves and left 57.0 ps at most at SS.
- record: no row in runs/signoff.csv.

The own checks passed (decision latency, reset on the RTL, mode switch on
the RTL, scan shift through all 8 chains) except one line of
``report_physical`` (``r08/report_physical.txt``): the insertion from the
clk_sr pin in ECO reached 355.0 ps against 350 at SS, while FULL's from
clk_pll was 341.4 ps. clk_sr reached the switch 13.3 ps after clk_pll did,
with a 44 ps edge against 15 ps, because it still drove its synchronizer
flops from the pin. It now gets a pin buffer as clk_pll does (commit
e5f396f). Skew was 57.2 ps at SS and 51.1 ps at FF in both modes, and 55.2%
of the L is used.
