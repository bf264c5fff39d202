r13: release 1.2, the push refusal ECO
======================================

Release 1.2 is release 1.1's routed database with the functional ECO
``push_refusal``: a GRANT_PUSH whose set-up holds a reserved candidate start
symbol (14, 15) or slot number (20 to 31) is refused with SLVERR and pushes
nothing, and FLAGS bit 4 (PUSH_REFUSED, W1C) is set by every refused push.
Run r13 is ``make signoff SIGNOFF_ARGS=--record`` at 8 threads in a fresh
clone with an empty ``build/``. The clone was made at da7466f, and
``make views`` built release 1.1 there in 58 minutes. It was then pulled to
c9c71f3, which changes no input of a base stage (the stage records kept all
of them by content, and only release 1.1's views ran again, for the netlist
view's names), and ``make signoff`` ran the ECO, both releases' views, the
own checks and both signoff runs in 76 minutes.

signoff's verdicts (runs/r13/signoff_verdicts.txt)::

   SIGNOFF PASS nrutx: 28 passed; not applicable: lock, frozen, antenna,
   levels, faults, record

   SIGNOFF PASS nrutx_push_refusal: 29 passed; not applicable: lock,
   antenna, levels, faults, record

lock is not applicable in a clone, which has no locked limits beside it; in
the checkout it passes for both configurations, and CI runs it. record is
not applicable in a run that writes its rows: r13 wrote the push refusal
configuration's first rows into runs/signoff.csv, and release 1.1's came out
the same as r11's byte for byte. Every own script passed on both databases
(runs/r13/own_checks_push_refusal.txt for release 1.2), and make signoff
ended with status 0.

How the ECO is made
-------------------

The patches in eco/push_refusal change rtl/regs.v (rtl.patch) and the bench
(tb.patch, tb_cases.patch); eco/patched_copy.py applies them to a copy of
rtl/, tb/, model/ and tests/cases/ under build/eco/push_refusal, whose design
file names the copy's files and whose bench reads the copy's cases. The
frozen RTL, the base flow's hooks and the mode SDCs are untouched, and
signoff/nrutx.toml still signs off the rebuilt release 1.1.

1. The copy is synthesized with the base settings (flow variant
   push_refusal, ``VERILOG_FILES`` of the copy). Yosys and its ABC step map
   the whole design again: 47,722 cells against release 1.1's 48,063
   (signoff's synth_cells), so the
   new netlist cannot replace the old one, and only cones are taken from it.
2. eco/fanin_cones.py walks back from the D pins of the changed registers
   (eco/push_refusal/registers.txt: b_resp[1], push_toggle_reg, r_data[4]
   and the new flags[4]) through gates, with buffers taken as wires, to
   register outputs and ports. It found 65 gates, 55 register outputs and 3
   ports::

      fanin_cones: 4 registers, 65 cells in their cones, boundary 3 port, 55 register

3. eco/push_refusal/push_refusal.tcl, on release 1.1's final database (after
   the closure ECO stage), connects each boundary signal to the register's
   or port's net, or to the buffered copy of it nearest the old registers
   (the core reset's tree, for one), creates the gates and the new flop
   (SDFHx1, as every scan flop), reconnects the three D pins and removes the
   22 gates and hold buffers that then drive nothing. New cells start at the
   middle of their connections, and legalization runs with every old cell
   LOCKED. Paths from clk_core registers arrive about 140 ps ahead of the
   clk_cfg registers at FF (past the clock gate), so hold buffers go ahead of
   each changed D pin until it holds by 20 ps on placement parasitics: 16
   BUFx2 (the first attempt, without them, read -44.6 ps at flags[4]).
4. Scan: the new flop takes the clk_cfg leaf, scan enable and chain place of
   the nearest clk_cfg flop whose output feeds the next flop of its chain.
   It sits in chain 2 between work_clear_toggle_reg and grant_event_reg[1]
   on clknet_leaf_0_clk_cfg, so chain 2 has 991 flops and the chains 7,916;
   the flow's chain list beside the ECO's database carries it, and the scan
   shift check passes every chain on the ECO database.
5. The nets with a new or moved pin (163) lose their wires and are routed
   by the incremental global route and the detailed router, which ended at
   0 violations after four iterations (476, 55, 46, 0) in 5.4 minutes; 0
   antenna violations. Fill, the final report and the GDS follow as in the
   closure ECO stage.

The script's lines, and the router's counts (runs/r13/eco_log.txt)::

   fanin_cones: 4 registers, 65 cells in their cones, boundary 3 port, 55 register
   push_refusal: 65 cone cells added, 22 dead gates removed
   push_refusal: u_regs.flags\[4\]$_SDFF_PP0_ on clknet_leaf_0_clk_cfg, chain 2 after
     u_regs.work_clear_toggle_reg$_SDFFE_PP0P_, before u_regs.grant_event_reg\[1\]$_SDFFE_PP0P_
   push_refusal: 66 cells placed, farthest 1.38 um from its start
   push_refusal: 16 hold buffers
   push_refusal: u_regs.flags[4]$_SDFF_PP0_/D: setup 117.2 ps, hold 24.8 ps
   push_refusal: 163 nets to route
   [INFO DRT-0199]   Number of violations = 476.
   [INFO DRT-0199]   Number of violations = 0.
   push_refusal: 0 violations left by the router
   push_refusal: 0 antenna violations

ECO size and its goals
----------------------

The goals in signoff/nrutx_push_refusal.toml come from the patch:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Derived from
     - r13
   * - cells_added
     - 90
     - 65 cone gates and 1 flop, and at most 6 hold buffers for each of the
       4 changed registers
     - 82
   * - cells_removed
     - 54
     - the replaced cones of b_resp[1], push_toggle_reg and r_data[4] held
       54 gates in release 1.1's synthesized netlist; only gates left without
       a load are removed
     - 22
   * - cells_moved
     - 0
     - every old cell is locked during legalization
     - 0
   * - nets_rerouted
     - 245
     - 163 nets with a new or changed pin, and half as many again for the
       neighbours that the detailed router moves
     - 211

[frozen] keeps ports, pins, pin order, outline, clock tree and placement
against release 1.1's final database, which the same make rebuilt. Under
except stand the new flop (a new sink of the clock tree) and the 22 removed
cells, by name. A first signoff run on the ECO database (in the checkout,
before r13) read nets_rerouted = 2,201: the ECO then renamed 995 nets to cut
the checkout path out of Yosys' function names, and a renamed net counts as
removed and added. The names are now cut only in the netlist view
(flow/views.mk), and the database keeps release 1.1's names.

Release 1.1 and release 1.2
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure (signoff unless named)
     - Release 1.1 (r11, and r13's nrutx.toml run)
     - Release 1.2 (r13)
   * - Setup at SS, FULL
     - +67.2 ps, core_rst_reg to grant_amp[0][13]
     - +69.8 ps, the same path
   * - Setup at SS, ECO; SHIFT
     - +537.7 ps; +713.5 ps
     - +537.7 ps; +713.5 ps
   * - Hold at SS; at FF (every mode)
     - +37.4 ps; +13.7 ps
     - +37.4 ps; +13.7 ps
   * - Hold in SHIFT at SS
     - +24.7 ps
     - +24.7 ps
   * - Clock slew at TT; skew SS / FF (report_physical)
     - 53.6 ps; 58.4 / 52.6 ps
     - 53.6 ps; 58.4 / 52.6 ps
   * - Insertion FULL / ECO at SS; to clk_cfg's registers (report_physical)
     - 342.7 / 340.4 ps; 305.7 / 303.4 ps (243 registers)
     - 342.7 / 340.4 ps; 307.1 / 304.9 ps (244 registers, the new flop on
       clknet_leaf_0_clk_cfg)
   * - Power at TT; static IR drop VSS
     - 119.30 mW; 1.45%
     - 119.30 mW; 1.45%
   * - Cells; cell area; wire length
     - 53,518; 7,615.9 um2; 297,430 um
     - 53,578; 7,621.0 um2; 298,041 um
   * - Timed endpoints
     - 52,343
     - 52,349
   * - Scan flops; chain 2
     - 7,915; 990
     - 7,916; 991
   * - Synthesized cells (the design's own netlist)
     - 48,063
     - 47,722

The setup figure at FULL SS rose by 2.6 ps on the same path, the core
reset's fanout. The ECO changed that fanout's loads (gates removed, the new
cones on a buffered copy of it near the register block); the two paths were
not compared stage by stage.

The new logic's worst paths at SS, from the path report of the ECO database
(runs/r13/paths_summary_push_refusal.txt)::

   FULL   through push_refusal_* u_regs.flags*4* setup     216.8 ps  u_txctl.grants_full$_SDFF_PP0_/QN -> u_regs.flags[4]$_SDFF_PP0_/D
   FULL   through push_refusal_* u_regs.flags*4* hold       61.7 ps  u_regs.flags[4]$_SDFF_PP0_/QN -> u_regs.grant_event_reg[1]$_SDFFE_PP0P_/SI
   ECO    through push_refusal_* u_regs.flags*4* setup    1167.1 ps  s_axi_wvalid -> u_regs.flags[4]$_SDFF_PP0_/D
   SHIFT  through push_refusal_* u_regs.flags*4* hold       61.7 ps  u_regs.flags[4]$_SDFF_PP0_/QN -> u_regs.grant_event_reg[1]$_SDFFE_PP0P_/SI

The path report reads the slow corner only; signoff's slack check timed the
new logic with the rest at SS, TT and FF in every mode.

The hand-off views of release 1.2 were built from this database, and the
committed views/ equal them (signoff rebuilt, 9 of 9); release 1.1's LEF and
pin orders, built into build/views_1.1, equal the committed ones too. The
netlist views of r13's clone and of the working checkout, whose base
database came from another clone, are equal byte for byte.

What failed or went unchecked
-----------------------------

- The first ECO attempt had no hold step and read -20.0, -44.6 and -32.8 ps
  of hold at three changed D pins on placement parasitics; its database was
  not signed off.
- signoff's record check fails until a configuration has a row in
  runs/signoff.csv; r13 wrote the ECO configuration's first rows.
- signoff's mutant draw put no mutant on the new lines (the reserved decode
  and FLAGS bit 4). The patched bench was run on release 1.1's RTL (the
  bench patches without rtl.patch): axi, backtoback and reset_axi fail there
  (runs/r13/bench_patched_on_release_1_1.txt), but that is no mutant figure.
- The own RTL checks (decision latency, mode switch, four-state reset) and
  the unit tests read rtl/, so they ran on release 1.1's RTL; on release
  1.2 the reset and mode switch checks ran on the routed netlist.
- The routed databases and the DEF keep the checkout's path in 3,039 net
  names; only the netlist view is cut to the path inside the checkout.
