r07: scan, clock and ECO fixes on the frozen RTL
================================================

The build folder was empty at the start of this run, so ``make synth``,
``floorplan``, ``place``, ``cts`` and ``finish`` rebuilt the frozen RTL
(commit 26076ec) from scratch with the flow of commits 30909ca and d876e57,
in 33 minutes at 8 threads. Its purpose was to try the fixes for the scan,
clock and electrical misses of run r06 before a release run, and to run
the ECO stage to its end for the first time. The ECO stage ran by hand on
the finished database (the ORFS targets ``nrutx-eco``, ``do-6_report`` and
``do-gds`` with ``FLOW_VARIANT=eco`` at 4 threads), and signoff ran
``--only slack,clocks,electrical,crossings,routing`` on its result.

Causes and fixes
----------------

- Chain 7 ended on the DFE register ``u_txfifo.u_dfeout.q_reg[10]``. The
  stitch now walks clk_core in one part more than there are other clock
  groups, puts each other group between two clk_core parts, and cuts the
  chains only between two registers that STA places on clk_core (not on
  clk_cfg) and that are no synchronizer's first stage. Every chain in r07
  starts and ends on a clk_core register.
- scan_in[1], scan_in[5] and scan_out[7] had no buffer, since the stitch
  connected them after the flow's port buffering had skipped them. The
  stitch now buffers every scan port (16 buffers). The ECO stage found
  one more bare input, test_mode, which the flow's port buffering skips
  because the flow SDC holds it by case analysis, and buffered it.
- 34 to 36 scan-enable pins were over 0.32 ns once routed. Repair now aims
  20% under each slew limit (``SLEW_MARGIN = 20``).
- The three clk_pll synchronizer flops sat 50 um from their pin buffer.
  The tree step moves them beside it.
- In SHIFT the DFE tree arrived about 209 ps before the core tree. A line
  of 11 BUFx2 (LVT) ahead of the DFE test mux's clk_scan input brings the
  DFE registers' mean to within 0.6 ps of the core registers' at the slow
  corner (``nrutx cts:`` lines). FULL and ECO take the mux's other input.
  This was chosen over a hold repair in each mode, because the imbalance is
  one fixed offset between two trees, which a repair would only have
  patched path by path.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - r06
     - r07
   * - crossings
     - FAIL, scan_out[7] from a clk_dfe register
     - PASS, 13 of 13
   * - electrical (slew, port buffers)
     - FAIL, 34-36 pins to 0.376 ns; 3 bare ports
     - PASS, 19 of 19
   * - clocks (slew at TT)
     - FAIL, 71.4 ps against 60 ps
     - PASS, 33 of 33
   * - SHIFT hold, SS
     - -145 ps on 8 endpoints
     - -33 ps on 6 endpoints
   * - SHIFT output hold
     - -49 ps at scan_out[7]
     - passes
   * - FULL and ECO slack
     - pass
     - pass (setup +67.6 ps worst)
   * - router markers
     - 1 (M4 at u_rom1)
     - 1 (the same), also after the ECO

The SHIFT hold misses that remain go from the core side's Gray pointers
into the DFE side's synchronizers (``u_txfifo.wgray[2]`` to
``u_wgray_sync.stage0``), the other direction from r06. The two trees
now share a mean, but their spreads overlap. The ECO stage therefore
repairs hold once more under the SHIFT constraints (commit f0dc84e).

The M4 marker sits at (49.351, 152.400) to (49.375, 152.448) um, between
the lowest data pin of twiddle 0 (net ``u_ifft.u_twiddle.rom_data0[0]``)
and the top edge of twiddle 1, which stood abutted below it. The same
marker came back after the ECO stage rerouted that net, so its cause is
the abutment. Twiddle 1 now stands 1.08 um lower (commit 21ce3d4).

ECO stage
---------

The stage completed: repair_design fixed 8 slew violations, repair_timing
inserted 415 hold buffers under the flow SDC's 15 ps margin, 2,106 nets
were touched and rerouted, and the router's last iteration left the one
marker above. Final flow figures after the ECO: setup +36.5 ps SS, hold
+26.4 / +7.3 ps SS / FF, 53,212 cells, 6,468 hold buffers. A first
attempt stopped at once, because its port buffer took a name that the
stitch's buffers already used (fixed in commit 76fe840).

Logic
-----

signoff's rtl check on this netlist (run with the placed database) found
the same 135 registers as r06. They all lie behind three state machines
that Yosys had recoded (``u_mapper.u_gold.phase`` from three bits to five,
``u_clocks.state`` and ``u_txfifo.write_state``), which the comparison
did not pair. A synthesis with ``-nofsm`` left 6 registers, all behind 11
RTL registers that synthesis merges with equal ones (the twiddle
addresses' low bits, the partial sums' top sign bits, cmul1's constant
low vector bits). With those listed under ``[[retimed]]`` the rtl check
passed, 7 of 7 items, with 48 of 26,141 compare points resting on random
runs. Synthesis now runs with ``-nofsm`` (commit 66baef6).

Not checked in this run: DRC, LVS, IR, power, the bench and the rest of
signoff's checks, the hand-off views, and the project's own scripts.
``runs/r07/signoff_subset.txt`` holds the subset's verdicts.
