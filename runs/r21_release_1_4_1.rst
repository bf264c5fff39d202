r21: release 1.4.1, the rtl check's cycle-0 difference
=======================================================

Release 1.4 (run r20) ended SIGNOFF OPEN: signoff's rtl check found
u_txctl.slot_mask[0][1] different from the RTL in cycle 0 of one of its 64
random runs. This record gives the replay that found the cause, the fix in
synthesis, and run r21, one ``make signoff SIGNOFF_ARGS=--record`` at 8
threads in a fresh clone with an empty build/ (a link to an empty folder)
and an empty HOME, with the locked limits beside it, which declares release
1.4.1.

The files named below are in runs/r21/.

Replay of release 1.4's failing random run
------------------------------------------

Release 1.4's final database was built again from a clean checkout of
c71731d (the commit after release 1.4's records). It came out as run r20's:
48,789 cells, 7,352.7 um2, and the same closure figures. signoff's rtl
check keeps its simulator (run.c) in its folder; its stimulus and start
states come from the check's own Python code. replay_random.py runs that
code unchanged in one process (``signoff run signoff/nrutx.toml --only rtl
--seed N``) and records every call of the simulator, then prints, for the
run that differs, the start value each listed register got and its value
after the first reset sequence. It is a diagnostic; it judges nothing.

What the check does, read from its code: every register of both designs
starts from a random value; an RTL register that is paired with a netlist
register takes the netlist register's value; a netlist register without
a partner keeps its own. Both designs then run 400 half cycles with the
resets active, and the compare starts at cycle 0, which is the first half
cycle after the resets are released.

.. list-table:: Release 1.4's database, the check's draws (replay_release_1_4_draw0..3.txt, rtl_draws.txt)
   :header-rows: 1

   * - Draw
     - Result
     - The run that differs: copy against its named twin at cycle 0
   * - 0
     - u_txctl.slot_mask[0][1] in cycle 0
     - run 45: _84410_ = 1, u_txctl.sel_grant = 0
   * - 1
     - u_txctl.slot_mask[0][1] in cycle 0
     - run 47: _84410_ = 0, u_txctl.sel_grant = 1
   * - 2, 3, 4, 6, 7
     - pass
     -
   * - 5
     - u_txctl.slot_mask[2][1] in cycle 0
     - (not replayed)

The five flip-flops _84406_ to _84410_ have no RTL name. Each takes its D
net and clock from one named register (flop_copies_1_3_and_1_4.txt):
u_txctl.oldest, event_read[0], event_read[1], event_read[2] and sel_grant.
They are the read-address registers that Yosys' memory pass takes into the
read ports of the small arrays read with those indices (grant_size[sel_grant]
and the other grant fields, event_entry[event_read]), built again as
flip-flops by the memory map beside the registers that the RTL names.

Why the difference is only in cycle 0:

* clk_core does not run while rst_n is low: the clock switch clears both
  source enables on rst_n and starts again only after it (rtl/clocks.v). So
  the reset sequence leaves the clk_core registers at their random start
  values, and u_clocks.core_rst_reg is set (all 64 runs, draws 2 and 3).
* At cycle 0, for each of the five pairs, the copy starts unlike its twin
  in 27 to 41 of the 64 runs, in every draw (the words in the replay files).
* u_txctl.slot_mask has no reset. At the first clk_core edge it takes
  next_mask, which is load_mask where the slot is assigned; load_mask reads
  grant_size[sel_grant], in the netlist through _84410_. Where the random
  state assigns slot 0 at that edge and the copy and its twin differ, the
  next states differ: the RTL cannot hold sel_grant at two values.
* That first edge loads the copy and its twin from the same D net, so from
  cycle 1 on they agree, and the check finds nothing more.

The silicon has the same window: from power-up to the first clk_core edge
the copy can differ from its twin, and slot_mask[0], which no reset clears,
can load a value that the RTL would not. The block reloads slot_mask before
it reads it, so no output differs, but the netlist holds a state that the
RTL does not.

Why release 1.3 passed draws 0 to 3 and release 1.4 fails draws 0 and 1
-------------------------------------------------------------------------

Both carry the cause. Release 1.3's synthesized netlist (commit 1810078,
synthesized again here) equals release 1.4's apart from source paths, with
the same five copies on the same D nets (flop_copies_1_3_and_1_4.txt), and
no later stage removes a flip-flop. What decides a draw is the check's
random stream: one generator seeded by the draw, drawn over arrays whose
sizes follow the netlist (release 1.4's: 6,662 inputs and 637,064 values;
the synthesized netlist's: 6,654 and 617,962). A different netlist takes
other start values and other stimuli from the same draw. A draw fails only
where, in one of its 64 runs, a copy starts unlike its twin and the state
assigns a slot at the first edge.

Release 1.3's final database was built again from a clean checkout of
1810078 (47,837 cells, 7,239.8 um2, as run r16's) and checked with the
draws 0 to 7 (replay_release_1_3_draw0..3.txt, rtl_draws.txt). Its random
stream is drawn over 637,142 values, against release 1.4's 637,064:

.. list-table:: The rtl check's draws 0 to 7 by database
   :header-rows: 1

   * - Database
     - Draws that fail (cycle 0, u_txctl.slot_mask)
     - Draws that pass
   * - Release 1.3 (1810078, as r16)
     - 4 ([2][1]), 5 ([1][1]), 7 ([2][1])
     - 0, 1, 2, 3, 6
   * - Release 1.4 (c71731d, as r20)
     - 0 ([0][1]), 1 ([0][1]), 5 ([2][1])
     - 2, 3, 4, 6, 7
   * - Release 1.4.1 (r21)
     - none
     - 0 to 7

In release 1.3's draws 0 to 3 each copy starts unlike its twin in 25 to 38
of the 64 runs, as in release 1.4's, but no compare point differs in them:
in none of those runs does the random state make the difference reach a
next state at the first edge. Release 1.3's SIGNOFF PASS (run r16,
draw 0) therefore came from the draw, not from a netlist without the cause:
with the draws 4, 5 and 7 its signed-off database fails the rtl check in
the same way as release 1.4's.

The fix: one flip-flop for each register
----------------------------------------

flow/synth.tcl runs the stock ORFS synthesis, then
flow/synth_flop_copies.tcl merges each flip-flop without an RTL name into
the named flip-flop of equal type, D and clock, which keeps its name, and
the netlist is written again (doc/implementation.rst, "One flip-flop for
each register"). The RTL is unchanged. synth_flop_copies.txt is the
synthesis report: 7,960 flip-flops before, 5 without an RTL name, 5 merged,
7,955 after; one group of 38 named IFFT bits with a tied-low D stays as it
is. tests/flow/flop_copies (make test-flop-copies, in CI) passes on a small
design with the same read pattern and fails on two broken inputs (a copy
whose twin lost its name; a flip-flop without a name or twin).

equiv_synth_1_4_vs_1_4_1.txt: signoff's equiv check on a scratch
configuration with files.synth set to release 1.4's synthesized netlist and
files.odb to release 1.4.1's 1_synth.odb proves the new netlist equal to
the old one (PASS, 6 of 6 items). The scratch configuration is
signoff/nrutx.toml with those two paths; it is not committed, because it
names files outside the checkout.

Run r21
-------

The clone started at 7e3950a (the synthesis fix, signoff/pending without
the rtl row and with the crossing row's new key) and built every stage from
synthesis. While its own checks ran, the clone was pulled to bbc4908, which
adds the Liberty views that its views stage had built; nothing that a
stage reads changed. The run took 89 minutes.

.. code-block:: text

   PASS  rebuilt (10 of 10), lock, placement, size, structure, grid, design, crossings,
         parasitics, electrical, slack (63 of 63), corners, equiv, macros, lvs, routing,
         bench, clocks, constrained, exceptions, sdc, coverage, power, gatesim, ir, rtl,
         drc, mutants, goals (6 of 6)
   figures: cell_area_um2=7343.1 power_mw=118.98 setup_slack_ns=0.054299 hold_slack_ns=0.004093
   SIGNOFF PASS nrutx: 29 passed; not applicable: frozen, antenna, levels, faults, record

signoff_verdict.txt has every line. Every own script passed
(own_checks.txt). The views built equal the committed ones; the LEF, pin
orders, notch pins and spare list equal release 1.4's byte for byte, the
Liberty views are new.

The rtl check passes at its default draw in the run and at draws 1 to 7 on
the same database (rtl_draws.txt); with the copies gone its compare points
fell from 26,145 to 26,130, and 48 still rest on random cycles.

Targets of release 1.4 on release 1.4.1
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Bound
     - r21 (r20)
   * - Spare area, share of the cell area
     - 1% to 2.5%
     - 148.5 um2, 2.02% (2.02%)
   * - Farthest placed cell from a spare of each kind
     - 25 um
     - 22.0 um, 0 of 14 kinds over (22.0 um)
   * - Spares fixed, tied, unloaded, don't-touch
     - all
     - all 1,216 (report_spares)
   * - SRAM clock pins inside the clk_core registers' span
     - FULL and ECO, SS and FF
     - inside in all four; FULL SS 272.8 to 299.6 against 264.3 to 307.1 ps
   * - Skew over registers and SRAM clock pins, SS / FF
     - 60 ps at SS
     - 42.8 / 42.4 ps (38.1 / 36.0)
   * - Insertion from clk_pll (FULL) and clk_sr (ECO), SS; to clk_cfg's registers
     - 350 ps; 420 ps
     - 307.1 / 304.9 ps (325.8 / 323.6); 319.3 / 317.0 ps (312.4 / 310.1)
   * - Hold cells; on strings to a scan input; at SRAM inputs
     - 3,000; 1,000; fewer than 155
     - 934; 8; 46 (994; 5; 51)
   * - Flow/signoff hold gap, margin
     - margin at least the gap
     - 3.21 ps on this database, margin 4 ps (2.53 ps)
   * - Cell area, power (goals)
     - 7,450 um2, 119.3 mW
     - 7,343.1 um2, 118.98 mW (7,352.7, 119.00)

The tree changed with the netlist, so the hold gap was measured again
(hold_gap_release_1_4_1.txt: scripts/hold_gap.tcl on the final database,
scripts/hold_gap.py against this run's signoff timing). Its largest value
is 3.21 ps at FF, under the 4 ps margin; signoff's hold slack is +4.09 ps.

Hold cells by class (own_checks.txt): scan SI 8, hold chain 44, SRAM input
46, logic 836; the closure stage added 86 delay cells at hold endpoints.

Figures against release 1.4
---------------------------

figures_release_1_4_vs_1_4_1.rst holds every signoff figure of release 1.4
and r21 side by side (scripts/compare_figures.py). Release 1.4's column
comes from a whole signoff run on the rebuilt release 1.4 database, since
run r20's report.json is not kept. Its figures equal r20's (setup +50.088
ps, hold +4.148 ps, 7,352.7 um2, 118.995 mW, 294,131 um of wire); its
verdict reads FAIL because that checkout had not built the views (rebuilt)
and rtl was open as in r20. Setup at FULL SS rose from +50.1 to +54.3 ps.
The figures that got worse:

* Skew rose from 38.1 to 42.8 ps at SS (target 60): the tree was built
  again for the new netlist, and its registers spread over 264.3 to 307.1
  ps against 287.7 to 325.8 ps.
* Insertion to clk_cfg's registers rose from 312.4 to 319.3 ps (limit
  420), while insertion from clk_pll fell from 325.8 to 307.1 ps.
* The hold gap rose from 2.53 to 3.21 ps, still under the 4 ps margin.
* Hold cells on strings to a scan input rose from 5 to 8 (bound 1,000).
* Static IR drop rose from 1.45% to 1.76% (limit 3%), on VSS at
  clkbuf_4_12_0_clk_core_regs (12.3 mV); VDD reads 1.36%.
* Clock slew at TT rose from 48.2 to 52.3 ps (limit 60), signoff's port
  skew from 18.6 to 22.5 ps (limit 50) and its clock skew from 42.3 to 45.6
  ps.

The crossing search, tried again
--------------------------------

crossing_search_again.txt: on r21's database signoff's crossing search
still reports neither u_clocks.sr_enable into u_clocks.select_eco or
u_clocks.u_sr_run_sync.stage0 in FULL, nor u_clocks.pll_enable into
u_clocks.u_pll_run_sync.stage0 in ECO, and in FULL only rst_n into
u_clocks.sr_stage0. The row stays in signoff/pending, now under the key
crossing_search, and scripts/check_sr_select.tcl passed in every mode.

What failed or went unchecked
-----------------------------

* Release 1.4's draw 5 and release 1.3's draws 4, 5 and 7 were run, not
  replayed; they are taken as the same cause because they are the same
  register array's next state in cycle 0, and none of them fails on
  release 1.4.1's database.
* Release 1.3 stays in the release table as signed off by run r16 at draw
  0; this record shows that its netlist fails the rtl check at other draws,
  and release 1.4.1 replaces it.
* The rtl check still settles 48 compare points in u_ifft by random cycles
  rather than by proof (its note).
* The closure stage left 15 hold endpoints short of its 4 ps aim, up to 3.3
  ps short (release 1.4: none). They are skipped because they have under
  150 ps of setup. All are scan_en into a flop's SE pin, which only the
  flow's SDC times (flow hold WNS +0.6 ps); every signoff mode holds scan_en
  constant.
