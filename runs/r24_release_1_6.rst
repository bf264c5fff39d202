r24: release 1.6, three port faults repaired in the RTL and built from source
==============================================================================

Release 1.6 is release 1.5's function, the symbols refusal included, with
three faults at the ports repaired in the RTL, laid out again from
synthesis. It is one run, r24, in a clean clone with an empty build/ and
HOME and the locked limits beside it, at 8 threads:

- ``make views`` at 40483ed built every stage from synthesis to the views
  (90 minutes);
- the views it wrote were committed (ca27c44), the clone was pulled there,
  and ``make signoff SIGNOFF_ARGS=--record`` found every stage current by
  content and ran the own checks, the path report and signoff (45 minutes);
- the clone was pulled to 9b95fe0, which maps the clock unit's new register
  in scripts/clock_unit, and ``make -k own-checks`` ran again on the same
  databases.

signoff gives **SIGNOFF PASS** nrutx, 29 passed; frozen, antenna, levels,
faults and record are N/A (r24/signoff_verdict.txt). Every own script
passes except report_physical's SRAM clock span, which misses by 1.7 ps at
SS and 0.5 ps at FF (see below). The files named here are in runs/r24/.

The faults and their repair
---------------------------

- Stream order. The sequencer chose the next symbol from the slot states
  whenever the IFFT went idle, so a started grant's live symbols and the
  next grant's candidates traded places when the PUSCH stream stalled or
  CTRL.IFFT_HOLD was set. A four-symbol grant took live 1, live 2, the next
  grant's candidate 0, live 3 without a stall, and its three live symbols
  first with one. The next grant's candidates now wait until every live
  symbol of the started grant has been chosen (txctl, cand_open).
- Aborted grants. An abort by dfe_rst_n or a mode switch cleared live_left,
  so the live symbols not yet mapped took no REs and the stream stayed
  shifted until rst_n. live_left now survives the abort, the remaining live
  symbols are mapped for their REs only, and the grant is held until then.
- AXI writes across rst_n. rst_n falling just after the clk_cfg edge that
  raised awready and wready stopped clk_cfg with both high, and the first
  edge after the restart answered the write OKAY while the core reset held
  the toggle into clk_core, so a push or twiddle write was lost. The readys,
  accepts and commits now wait for u_clocks.cfg_core_rst_reg, a clk_cfg copy
  of the core reset that rst_n sets at once.

The first build of this RTL gated the readys with core_rst_reg itself. At
global route that path missed setup by 325 ps at SS, because a clk_core
register launched half a clk_cfg period ahead of the 1.1 ns output budget::

  s_axi_wready (output)                1189.84 1519.75 -329.91 (VIOLATED)
  s_axi_awready (output)               1189.84 1515.16 -325.32 (VIOLATED)
  s_axi_arready (output)               1189.84 1508.43 -318.59 (VIOLATED)

The build was stopped there and the clk_cfg copy added. In r24 the worst
s_axi output path is +567.0 ps (cfg_core_rst_reg to s_axi_wready). OpenSTA
does not trace rst_n through the register's asynchronous set, as for
pusch_ready.

The two crossing reasons of the clock switch were rewritten to say what
holds at rst_n's release, and the register list of the rst_n entry names
cfg_core_rst_reg.

Tests
-----

The bench has twelve runs, the most that signoff's design check takes, so
the new cases join existing runs. Each fails on release 1.5's RTL and passes
on release 1.6's.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - On release 1.5's RTL
   * - backtoback
     - grant pairs pushed before the first grant's decision: four symbols
       with no interruption, four and six symbols with the PUSCH source
       stopped for 36 us, six symbols with CTRL.IFFT_HOLD for 36 us
     - fails, except the four-symbol stall, whose order there is already
       the fixed one
   * - reset_dfe
     - a four-symbol grant aborted by dfe_rst_n 3 us after its decision,
       then a one-symbol grant; the stream must stand at the next grant's
       first beat and GRANT_COUNT must hold the grant until then
     - fails (GRANT_COUNT fell with 5,006 beats taken of 6,228)
   * - modeswitch (both)
     - the same with a mode switch to ECO in place of dfe_rst_n
     - fails
   * - reset_core
     - a STATUS read and a GRANT_PUSH across rst_n, rst_n falling 0.1 to
       0.3 ns after the edge that raised the readys
     - fails (readys high while rst_n is low, the handshake taken on the
       first edge, GRANT_COUNT stays 0)
   * - axi
     - a twiddle write across rst_n, after a wrong value in the same entry
     - fails (the grant's samples show the old word)

After an abort the bench used to move the PUSCH stream on to the next
grant's first beat. That jump hid the second fault, and it is now a check
that fails when beats are left over. The bench took 27.3 s of simulation
in r24 (limit 40 s, 11.4 s in r23), with line coverage 99.2%, branch
coverage 98.9% and mutants 30 of 30 and 20 of 20. gatesim passes 24 of 24.

The mode switch check reads the modeswitch case, which now holds five
grants. It takes the first three, the FULL, ECO, FULL one-symbol
transmissions, and its result is unchanged (491 ps shortest phase at SS
with the clock unit's routed cells, 7,212 of 7,212 samples in order).

Figures
-------

.. list-table:: Release 1.5 (r23) against release 1.6 (r24)
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - setup slack, FULL SS
     - +54.3 ps
     - +93.0 ps
   * - hold slack, FF / SS
     - +4.1 / +19.3 ps
     - +4.2 / +18.7 ps
   * - cells, cell area
     - 48,694, 7,343.1 um2
     - 48,866, 7,371.3 um2
   * - power, IR drop
     - 118.98 mW, 1.76%
     - 119.01 mW, 1.45%
   * - clock slew at TT
     - 52.3 ps
     - 50.5 ps
   * - clk_core skew SS / FF (report_physical)
     - 42.8 / 42.4 ps
     - 47.1 / 42.5 ps
   * - insertion from clk_pll, to clk_cfg's registers, SS
     - 307.1, 319.3 ps
     - 313.5, 309.6 ps
   * - hold cells, of them on strings to scan SI, at SRAM inputs
     - 934, 8, 46
     - 828, 3, 60

r24/figures_release_1_5_vs_1_6.rst sets the recorded figures of release
1.5 beside r24's (scripts/compare_figures.py). The LEF, pin orders and notch
pins equal release 1.5's byte for byte, and signoff's rebuilt check
compares every committed view with r24's. The worst path is still the
clock switch's half-cycle path from u_clocks.select_eco into pll_stage0
(r24/paths_summary.txt).

What failed or went unchecked
-----------------------------

- report_physical: the SRAM clock pins end after the last clk_core
  register, 313.5 against 311.8 ps at SS and 212.9 against 212.4 ps at FF,
  in both FULL and ECO. The late ones are the candidate store's slot 2 pair.
  At the clock tree stage the eight leaf buffers nearest their pins already
  gave them 378 and 381 ps against a target of 320 ps, and the search in
  flow/backend/cts_post.tcl looks no further. Each later SRAM buffer on the
  same leaf net also delays the ones chosen before it (slot 1 went from
  356 to 376 ps). The skew target holds (47.1 ps at SS), hold passes, and 60
  hold cells sit at SRAM inputs (46 in release 1.5). It was not repaired,
  because it needs the clock tree stage and everything after it run again.
- Hold gap: scripts/hold_gap.tcl on r24's database gives 4.20 ps at
  u_ifft.u_butterfly.u_cmul2.vector_im[0], over the closure stage's 4 ps
  margin, at an endpoint with 39.7 ps of signoff slack. Among endpoints
  near the margin the largest gap is 3.09 ps (r24/hold_gap_release_1_6.txt).
- crossing_search was tried again, with the same rows missing as in r23
  (r24/crossing_search_again.txt), so its 'tool:' row stays.
- The rtl check ran at its default draw only. Release 1.4.1's draws 1 to 7
  were not repeated.
- A read of the code suggested that a later push could overwrite a started
  grant's copy before its live symbols were mapped. The grant copy is freed
  only once the grant is resolved and every symbol is mapped, so this was
  not a fault of release 1.5, and no test was added for it.
