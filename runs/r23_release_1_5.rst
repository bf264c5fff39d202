r23: release 1.5, the symbols refusal ECO on spare cells
========================================================

Release 1.5 is release 1.4.1's routed database with one functional change
made in metal and vias only: a GRANT_PUSH while GRANT_CFG.SYMBOLS holds 0 or
15 is refused like the other reserved set-ups (SLVERR, nothing pushed,
FLAGS.PUSH_REFUSED set). Release 1.4.1's RTL and scripts stay as they are,
so make rebuilds its database. The RTL, model, bench and case changes are
patches in eco/symbols_refusal that make applies to a copy under build/,
and the ECO is a script on the routed database
(eco/symbols_refusal/symbols_refusal.tcl), signed off by
signoff/nrutx_symbols_refusal.toml.

Run r23 is one ``make signoff SIGNOFF_ARGS=--record`` at 8 threads in a
fresh clone of commit 915b0e0 with an empty build/ and an empty HOME, the
locked limits beside it. It built release 1.4.1's database from synthesis,
its views into build/views_1.4.1, the patched copy's synthesis, the ECO and
release 1.5's views, ran the own checks on both databases, the worst paths
through the used spares, and signoff on both configurations. The files
named below are in runs/r23/.

The run took 131 minutes and ended with **SIGNOFF PASS** for both
configurations (signoff_verdict.txt): nrutx (release 1.4.1, 29 passed;
frozen, antenna, levels, faults and record N/A) and nrutx_symbols_refusal
(release 1.5, 30 passed, frozen and goals 9 of 9 among them; antenna,
levels, faults and record N/A). Every own script passed on both databases
(own_checks.txt). The ECO's netlist, DEF, SPEF (but its date line) and list
of used spares equal those of a second clone, r22, in which both
configurations also passed, and the views built in r23 equal the committed
ones.

The change and its tests
------------------------

The RTL patch adds one term to u_regs.push_reserved:
``(grant_cfg_reg[15:12] == 4'd0) | (grant_cfg_reg[15:12] == 4'd15)``. The
clamps of SYMBOLS in the clk_core units stay, because a metal-only change
cannot take their cells out. The model no longer clamps and refuses such a
push. The patched bench adds to the AXI run: SYMBOLS 0, SYMBOLS 15 and
SYMBOLS 0 with SLOT 25 each refused (SLVERR, PUSH_REFUSED, GRANT_COUNT,
WORK_CYCLES, SYMBOL_COUNT and the PUSCH beats unchanged), four writes back
to back (GRANT_CFG with SYMBOLS 0, a refused push, GRANT_CFG legal, an
accepted push, each taken three clk_cfg edges after the one before), grants
of 1 and 14 symbols sent with exactly that many, and a SYMBOLS 0 push with
two grants held (one SLVERR, one flag). The AXI reset run now offers its
push in the first cycle after s_axi_aresetn with every strobe set, so that
GRANT_CFG's reset value (SYMBOLS 0) is its only cause of refusal. The AXI
run's case data gains the 14-symbol grant, which is why tb_cases.patch is
409 KB; every other run's case files are unchanged.

The patched bench fails on release 1.4.1's RTL in the AXI and AXI reset runs
("write of 0x00000001 to 0x028 (wstrb 1111): OKAY, expected SLVERR") and
passes the other ten. The new model tests fail on release 1.4.1's model.

Insertion point
---------------

eco/eco_point.py reads release 1.4.1's routed netlist and the patched
copy's synthesized netlist. The tool's own lines (eco_point.txt)::

  eco_point: 7955 registers compared, 160 suspects proved by SAT, 3 change their next state: u_regs.b_resp[1] u_regs.flags[4] u_regs.push_toggle_reg
  eco_point: 24 nets of the changed registers' cones tried, 1 proved
  eco_point: proved at _20647_, driven by _54397_/Y, 1 loads

The 160 suspects are registers whose next state reads a different support
in the two netlists, because synthesis restructured the register block's
write decode. SAT proves 157 of them unchanged. tests/flow/eco_point (make
test-eco-point, in make test) shows the search proving the right net on a
small netlist and refusing a wrong mapping.

Spares chosen
-------------

.. list-table:: Spares used (symbols_refusal.txt), distances Manhattan in um
   :header-rows: 1

   * - Function
     - Kind
     - Spare
     - From the middle of its connections
     - From the insertion point
   * - SYMBOLS[12] = SYMBOLS[13]
     - xnor2
     - spare_35_xnor2
     - 15.90
     - 27.59
   * - SYMBOLS[13] = SYMBOLS[14]
     - xnor2
     - spare_34_xnor2
     - 25.43
     - 66.80
   * - SYMBOLS[14] = SYMBOLS[15]
     - xnor2
     - spare_44_xnor2
     - 23.98
     - 17.50
   * - the first two compares
     - and2
     - spare_34_and2
     - 18.23
     - 65.42
   * - OR into the insertion net
     - ao21
     - spare_44_ao21
     - 12.90
     - 17.95

The insertion net's driver sits at (9.04, 115.16) um, near the AXI edge.
Each cell takes the free spare of its kind nearest the middle of what it
connects to, so the second compare goes to cluster 34, 66.8 um from the
insertion point, because clusters 35 and 44 have given their one XNOR2
already. Its path is the SYMBOLS register's, which is quasi-static, so the
distance costs nothing that matters: the worst setup path through the used
spares has +96.6 ps at FULL SS, and it runs through the AO21's B input
from u_txctl.grants_full, not through the compares.

A first mapping took a NAND3, an INV and a NAND2 in place of the AND2 and
the AO21. Its placement estimate gave u_regs.flags[4] -4.5 ps of setup,
against +61.2 ps with the AO21, because the insertion net passed two gates
and a 35 um detour on its way to its load. A first ECO run then started
the incremental global route after the rewiring, and signoff found the five
new nets open (routing, lvs and parasitics failed): the router had no
guides for nets that the global router never saw created. The global route
now starts before the rewiring, and the script stops on a touched net left
without a wire.

Routing
-------

The script clears dont_touch on each spare and tie net while it rewires
them and sets it again. It routes the 13 nets whose pins changed, from its
log::

  symbols_refusal: 13 nets to route: _01445_ _01446_ _01447_ _01448_ _20647_ spare_34_low spare_35_low spare_44_low symbols_refusal_equal_12_13 symbols_refusal_equal_12_14 symbols_refusal_equal_13_14 symbols_refusal_equal_14_15 symbols_refusal_refused
  [INFO DRT-0199]   Number of violations = 37.    (shorts on M2 to M4 after the first pass)
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 0.
  symbols_refusal: 0 violations left by the router
  symbols_refusal: 0 antenna violations

The plan before the run gives 13 nets: the four SYMBOLS register outputs,
the insertion net, the five new spare outputs and the tie nets of the three
clusters used. That is the goal nets_rerouted at most 13, and signoff's
frozen check counts 13 nets whose wires differ from release 1.4.1's, so the
router moved no neighbour.

Release 1.4.1 against release 1.5
---------------------------------

figures_release_1_4_1_vs_1_5.rst has every figure of both signoff runs
(scripts/compare_figures.py). Release 1.4.1's column is this run's nrutx
configuration, whose figures equal run r21's. The changes are small:

.. list-table:: Release 1.4.1 against release 1.5, run r23
   :header-rows: 1

   * - Figure
     - Release 1.4.1
     - Release 1.5
   * - Cells added, removed, moved, resized; nets with changed wires
     - none
     - 0, 0, 0, 0; 13 (goal 13)
   * - Setup, FULL SS; hold, FF
     - +54.3 ps; +4.1 ps
     - +54.3 ps; +4.1 ps
   * - Hold at SS
     - +19.7 ps
     - +19.3 ps
   * - Paths through the used spares, FULL SS (paths_through_spares.txt)
     - none
     - setup +96.6 ps, hold +311.1 ps
   * - Wire length, vias
     - 291,132 um, 496,166
     - 291,329 um, 496,343
   * - Power, IR drop
     - 118.98 mW, 1.76%
     - 118.98 mW, 1.76%
   * - clk_cfg arrival, FULL SS; port skew
     - 305.55 ps; 22.46 ps
     - 305.58 ps; 22.47 ps
   * - Bench time (12 runs), limit 40 s
     - 10.2 s
     - 11.4 s
   * - Farthest cell from an unused spare of each kind
     - 22.0 um, no kind over 25 um
     - 41.4 um (xnor2), 30.7 um (ao21) over 25 um
   * - Hold gap, flow against signoff (margin 4 ps)
     - 3.21 ps
     - 3.21 ps

What failed or went unchecked
-----------------------------

- The first ECO run left the five new nets open (see above). It was caught
  by signoff on a working build, before run r23, and fixed.
- The rtl draws 1 to 7 (rtl_draws.txt) and the hold gap
  (hold_gap_release_1_5.txt: 3.21 ps, as on release 1.4.1, under the 4 ps
  margin) were run on the ECO database of a second clone (r22), whose
  netlist, DEF and SPEF (but its date line) equal run r23's byte for byte.
  r22 built the base stages at c3c0b9f and the ECO at 43cfa99, both with
  915b0e0's stage inputs, and its own ``make signoff`` at 915b0e0 also gave
  SIGNOFF PASS for both configurations.
- No mutant of signoff's draws (the default, --seed 1 and --seed 2) falls on
  the new term. Nine single-point changes of the term made by hand in a
  scratch copy were each caught by the AXI run, five of them by the AXI
  reset run too; they are not kept as a check. With --seed 1 the mutants
  check catches 24 of 30 on the patched bench, below its 26, with survivors
  in txctl, txfifo, butterfly, ifft, cmul and unload, none in the change.
  Whether they survive release 1.4.1's bench was not run.
- The clamps' branches for SYMBOLS above 14 (startsel.v, txctl.v) are no
  longer covered, since no push reaches them now. Line coverage stays
  99.2%.
- The Liberty views moved by up to 2.6 ps: s_axi_rdata[9]'s clock-to-output
  at SS, from coupling to the new wires. Every other value moved by less.
- Over the unused spares, xnor2 reaches 41.4 um and ao21 30.7 um near the
  west edge (report_spares in own_checks.txt). They are the coverage left
  for the next change. The 25 um reach stays judged on release 1.4.1's
  database, where it holds at 22.0 um.
- The path report gives the paths through the used spares at SS only.
  signoff's slack check covers FF in every mode.
- crossing_search was tried again on this run (crossing_search_again.txt)
  and stays a 'tool:' row.
