r10: release run of 1.0
=======================

Run r10 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
commit e5f396f (the clk_sr pin buffer), at 8 threads. The flow to the
finished base database ran once, in 31 minutes. Its first ECO stage used
the clock leaf split of commit 5a86c37; the router stopped with DRT-1231 at
``u_txctl.grant_symbols[0][3]/SE`` and, after the restart and two rounds of
routing the violating nets again, kept 68 violations across the die (the
same failure as r09). The run was stopped, the split set aside (commit
26208cf), the clone moved forward, and the same ``make signoff`` run again. Every
stage before the ECO found its inputs unchanged by content and was kept, so
the result is what the command gives from a clean checkout of commit
26208cf. The clone moved forward once more before the signoff run started,
to commit 0def729, which changed only the committed text views to this
run's (the earlier ones came from r08, whose netlist lacked the clk_sr
buffer).

Flow figures (flow SDC, both corners in one session):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS (ps)
     - Hold WNS SS / FF (ps)
     - Cells
   * - clock tree
     - +4.4
     - +25.9 / +8.5
     - 52,903
   * - global route
     - +6.6
     - +28.8 / +15.0
     - 53,165
   * - final, base (0 router violations)
     - +43.7
     - +12.6 / -1.0
     - 53,165
   * - final, after the ECO (0 router violations)
     - -56.0 (scan_en only)
     - +30.6 / +9.4
     - 53,545

The flow SDC leaves scan_en free and times it at the clk_core period, so
its last line is scan_en into ``u_regs.abort_dfe_seen``'s scan enable.
scan_en is held in every sign-off mode (0 in FULL and ECO, 1 in SHIFT), and
sign-off's slack passes every item.

The clk_sr pin buffer brought ECO's insertion from 355.0 ps (r08) to
339.6 ps at SS; FULL's is 342.0 ps (``r10/report_physical.txt``).

signoff's verdict (``r10/signoff_verdicts.txt``)::

   SIGNOFF OPEN nrutx (not signed off): 27 passed; open: clocks; not
   applicable: lock, frozen, antenna, levels, faults, record

Every check passed but clocks: bench, coverage, mutants, gatesim, rtl,
equiv, crossings, slack (63 of 63 items, worst setup +63.9 ps, worst hold
+12.6 ps), electrical, DRC, LVS, routing (0 violations), IR drop (1.36% VDD,
1.45% VSS), power (119.25 mW) and rebuilt (the committed views equal the
rebuilt ones). clocks failed on slew at TT in each mode: 73.5 ps against
60 ps on 10 pins, ``u_regs.abort_mode_seen`` first, the same clk_cfg leaf
as in r08 (70 ps on 7 pins). It stands in signoff/pending. lock was not
applicable because the clone has no locked limits beside it; in the
checkout the lock check passes (CI runs it). record wrote 15 figures to
runs/signoff.csv, which is committed.

The own checks of ``make signoff`` all passed: decision latency, reset on
the RTL and on the final netlist, mode switch on the RTL and with the
clock unit's routed cells and SDF, scan shift through the 8 chains on the
final database, and report_physical.

The worst paths by group at SS in each mode are in
``r10/paths_full.txt``, ``r10/paths_eco.txt`` and ``r10/paths_shift.txt``
(``scripts/report_paths.tcl``), with their summaries in
``r10/worst_paths_summary.txt``. FULL's worst setup path runs from
``u_clocks.core_rst_reg`` to ``u_txctl.grant_amp[0][13]`` (+63.9 ps), the
core reset's fanout. In SHIFT that report shows -80.9 ps of hold out of
the clk_cfg registers: OpenSTA disables the clk_cfg gate's clock arc while
scan_en holds its test enable, so those paths start at the gate without the
tree ahead of it. signoff times that gate, and its SHIFT hold passes.
