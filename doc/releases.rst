==============
nrutx releases
==============

Every release of nrutx is the flat ASAP7 block that one ``make signoff``
builds from one commit of this repository. The table gives each release's
commit and run and how it is rebuilt from a clean checkout. A release is
signed off only where one ``make signoff`` run of it gave SIGNOFF PASS and
every own script of the project passed; until then each miss stands in
signoff/pending with its figure.

.. list-table:: Releases
   :header-rows: 1

   * - Release
     - Commit
     - Run
     - Rebuilt from a clean checkout by
   * - 1.1
     - 125200d
     - r11
     - ``git checkout 125200d && make signoff``
   * - 1.2
     - c9c71f3 (records completed at 7dba765)
     - r13
     - ``git checkout c9c71f3 && make signoff`` (builds release 1.1, then the push refusal ECO on it)
   * - 1.3 (its netlist carries the flip-flop copies: the rtl check fails with draws 4, 5 and 7; r21)
     - 1810078 (records completed after it on main)
     - r16
     - ``git checkout 1810078 && make signoff``
   * - 1.4 (not signed off: rtl open, the flip-flop copies)
     - 266a0c0 (records completed after it on main)
     - r20
     - ``git checkout 266a0c0 && make signoff``
   * - 1.4.1
     - bbc4908 (records completed after it on main)
     - r21
     - ``git checkout bbc4908 && make signoff``
   * - 1.5
     - 915b0e0 (records completed after it on main)
     - r23
     - ``git checkout 915b0e0 && make signoff`` (builds release 1.4.1, then the symbols refusal ECO on it)
   * - 1.6 (not signed off: report_physical open, the SRAM clock span)
     - ca27c44 (records completed after it on main)
     - r24
     - ``git checkout ca27c44 && make signoff``

Release 1.6
===========

**Release 1.6** is the released design. It is not signed off while
signoff/pending holds the report_physical row: the own script
report_physical finds the candidate store's slot 2 SRAM clock pins 1.7 ps
after the last clk_core register at SS (0.5 ps at FF), outside release
1.4's target that they arrive inside the registers' span. It has release
1.5's function, the symbols refusal now in the RTL, with three faults at
the ports repaired, and it is built from source. Its figures come from run
r24 (runs/r24_release_1_6.rst), ``make views`` at 40483ed and ``make
signoff SIGNOFF_ARGS=--record`` at ca27c44 in one clean clone with the
locked limits beside it, which gives **SIGNOFF PASS** for
signoff/nrutx.toml, 29 passed; every other own script passes. The outline,
LEF, pin orders and notch pins are byte for byte release 1.5's.

The repairs, each with bench cases that fail on release 1.5's RTL:

- The PUSCH REs are taken in a fixed order, each grant's three candidates
  and then its live symbols, grant after grant. Release 1.5 could take the
  next grant's candidates between a started grant's live symbols, in an
  order that depended on stalls of the stream and on CTRL.IFFT_HOLD.
- A transmission aborted by dfe_rst_n or a mode switch still takes the REs
  of its live symbols that were not mapped, and its grant is held until
  then. Release 1.5 dropped them, which shifted the stream until rst_n.
- The AXI readys and the completion of a write or read wait until the
  clk_core side is out of reset. Release 1.5 could answer OKAY to a push or
  twiddle write whose readys rose just before rst_n, and lose it.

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
   * - clk_core skew SS / FF
     - 42.8 / 42.4 ps
     - 47.1 / 42.5 ps
   * - SRAM clock pins inside the registers' span
     - yes
     - no, 1.7 ps after the last register at SS
   * - hold cells, at SRAM inputs
     - 934, 46
     - 828, 60

Release 1.5
===========

Release 1.5 is release 1.4.1's routed database with
the symbols refusal ECO, made in metal and vias only. A GRANT_PUSH while
GRANT_CFG.SYMBOLS holds 0 or 15 is refused like the other reserved set-ups
(*nrutx interface*, Register map). eco/eco_point.py found the one net of
the routed netlist where the new term joins, proved by SAT, and
eco/symbols_refusal/symbols_refusal.tcl wires three XNOR2, an AND2 and an
AO21 spare there and routes the 13 nets whose pins changed (*nrutx
implementation notes*, Metal-only ECO). No cell is added, removed, moved or
resized, fill included. Its figures come from run r23
(runs/r23_release_1_5.rst, commit 915b0e0), one ``make signoff
SIGNOFF_ARGS=--record`` from a clean clone with the locked limits beside
it, which gives **SIGNOFF PASS** for signoff/nrutx.toml (release 1.4.1) and
for signoff/nrutx_symbols_refusal.toml (release 1.5, with the frozen check
and the ECO's goals), with every own script passing on both databases. The
outline, LEF, pin orders and notch pins are byte for byte release 1.4.1's.
The Liberty views moved by up to 2.6 ps (s_axi_rdata[9] clock-to-output at
SS, from coupling to the new wires), and the spare list marks the five
used spares.

.. list-table:: Release 1.5 against release 1.4.1 (run r23, both configurations)
   :header-rows: 1

   * - Figure
     - Release 1.4.1
     - Release 1.5
   * - Cells added, removed, moved, resized; nets with changed wires
     - none
     - 0, 0, 0, 0; 13 (goal: at most 13)
   * - Spares used, of 1,216
     - 0
     - 5 (three XNOR2, an AND2, an AO21)
   * - Farthest placed cell from an unused spare of each kind
     - 22.0 um, every kind within 25 um
     - 41.4 um (xnor2), 30.7 um (ao21), every other kind within 25 um
   * - Setup, hold (worst at SS, FF)
     - +54.3 ps, +4.1 ps
     - +54.3 ps, +4.1 ps
   * - Paths through the used spares, FULL SS
     - none
     - setup +96.6 ps, hold +311.1 ps
   * - Cell area, power, IR drop
     - 7,343.1 um2, 118.98 mW, 1.76%
     - 7,343.1 um2, 118.98 mW, 1.76%

Release 1.4.1
=============

**Release 1.4.1** was the released design until release 1.5: release 1.4 implemented again
from the same RTL, with synthesis leaving one flip-flop for each register.
Yosys' memory pass had left five flip-flops without an RTL name, copies of
u_txctl.oldest, event_read[0..2] and sel_grant, which power up apart from
their named twins until the first clk_core edge; signoff's rtl check saw
that as u_txctl.slot_mask[0][1] different from the RTL in cycle 0 and kept
release 1.4 open. flow/synth.tcl now merges each such copy into its named
twin (7,960 to 7,955 flip-flops, the new netlist proved equal to the old
one; *nrutx implementation notes*, One flip-flop for each register). Its
figures come from run r21 (runs/r21_release_1_4_1.rst, commit bbc4908), one
``make signoff SIGNOFF_ARGS=--record`` from a clean clone with the locked
limits beside it, which gives **SIGNOFF PASS** (29 checks, rtl and the goals
on cell area and power among them) with every own script passing; the rtl
check also passes with the draws 1 to 7. Every target of release 1.4 holds:
the spare clusters (2.02%, 22.0 um), the SRAM clocks inside the registers'
span, skew 42.8 ps at SS (target 60), 934 hold cells (46 at SRAM inputs),
the hold margin of 4 ps over the measured gap of 3.21 ps. The outline, LEF,
pin orders and spare list are byte for byte release 1.4's, so release 1.4.1
drops in for it; the Liberty views are release 1.4.1's. Release 1.3's
signed-off netlist carries the same five copies (its synthesized netlist
equals release 1.4's): its database, built again, passes the rtl check with
the draws 0 to 3 and 6 and fails it with the draws 4, 5 and 7 in the same
way, so its SIGNOFF PASS (run r16, draw 0) came from the draw
(runs/r21_release_1_4_1.rst).

.. list-table:: Release 1.4.1 against release 1.4 (runs r21 and r20)
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.4.1
   * - signoff verdict; rtl check
     - SIGNOFF OPEN; fails draws 0, 1 and 5 of 0 to 7
     - SIGNOFF PASS; passes draws 0 to 7
   * - Flip-flops in the synthesized netlist, without an RTL name
     - 7,960, 5
     - 7,955, 0
   * - Cells, cell area (goal 7,450 um2), power (goal 119.3 mW)
     - 48,789, 7,352.7 um2, 119.00 mW
     - 48,694, 7,343.1 um2, 118.98 mW
   * - Setup at SS, FULL; hold at FF; flow/signoff hold gap
     - +50.1 ps; +4.1 ps; 2.53 ps
     - +54.3 ps; +4.1 ps; 3.21 ps (margin 4 ps)
   * - Skew over registers and SRAM clock pins, SS / FF
     - 38.1 / 36.0 ps
     - 42.8 / 42.4 ps (target 60 ps at SS), SRAM clock pins inside the registers' span
   * - Insertion from clk_pll at SS, to clk_cfg's registers; clock slew at TT
     - 325.8 ps, 312.4 ps; 48.2 ps
     - 307.1 ps, 319.3 ps; 52.3 ps
   * - Hold cells, at SRAM inputs, on strings to a scan input
     - 994, 51, 5
     - 934, 46, 8
   * - Spare cells, share of the cell area, farthest cell
     - 1,216, 2.02%, 22.0 um
     - 1,216, 2.02%, 22.0 um
   * - Static IR drop (limit 3%), signoff's port skew (limit 50 ps)
     - 1.45%, 18.6 ps
     - 1.76% (VSS), 22.5 ps

Every signoff figure of both releases is in runs/r21/figures_release_1_4_vs_1_4_1.rst.

Release 1.4
===========

**Release 1.4** (run r20, commit 266a0c0) is not signed off: release 1.3's
RTL implemented again with 76 spare cell clusters in the base layers for
metal-only changes (1,216 cells, 148.5 um2, 2.0% of the cell area, every
placed cell within 22.0 um of a spare of each kind), the SRAM clocks taken
from the register tree's leaf level, and the closure stage's hold repair at
each endpoint's own pin (*nrutx implementation notes*, Spare cells, SRAM
clocks and Hold cells). Run r20 (runs/r20_release_1_4.rst) gave **SIGNOFF
OPEN**: 28 checks passed, and the rtl check's random runs found
u_txctl.slot_mask[0][1] different in cycle 0, the flip-flop copies' window
that release 1.4.1 removes. The SRAM clocks arrived inside the registers'
span, the skew measure fell from 68.2 to 38.1 ps at SS and hold cells from
1,293 to 994.

.. list-table:: Release 1.4 against release 1.3 (runs r20 and r16)
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Spare cells, area, share of the cell area, farthest cell from a spare of each kind
     - none
     - 1,216 in 76 clusters, 148.5 um2, 2.0%, 22.0 um (targets 1% to 2.5%, 25 um)
   * - SRAM clock pins against the registers, FULL SS
     - 314.4 to 331.9 against 263.7 to 302.2 ps
     - 296.6 to 313.6 against 287.7 to 325.8 ps (inside, every mode and corner)
   * - Skew over registers and SRAM clock pins, SS / FF
     - 68.2 / 51.3 ps
     - 38.1 / 36.0 ps (target 60 ps at SS)
   * - Insertion from clk_pll at SS, to clk_cfg's registers
     - 331.9 ps, 311.4 ps
     - 325.8 ps, 312.4 ps
   * - Hold cells, at SRAM inputs, on strings to a scan input
     - 1,293, 155, 1
     - 994, 51, 5
   * - Cells, cell area (goal 7,450 um2, spares included)
     - 47,837, 7,239.8 um2
     - 48,789, 7,352.7 um2
   * - Power at TT (goal 119.3 mW), static IR drop
     - 119.00 mW, 1.45%
     - 119.00 mW, 1.45%
   * - Setup at SS, FULL; hold at FF
     - +56.1 ps; +3.2 ps
     - +50.1 ps; +4.1 ps (the repair aims 4 ps above the limit)
   * - Clock slew at TT, SLVT share
     - 49.2 ps, 3.1%
     - 48.2 ps, 3.0%

Every signoff figure of both releases is in runs/r20/figures_release_1_3_vs_1_4.rst.

Release 1.3
===========

**Release 1.3** (run r16, commit 1810078): release 1.2's function (the push
refusal included, now in rtl/) implemented again from source, with the scan
chains walked on the clock tree, the hold margin set from the measured gap
to sign-off (3 ps instead of 15), the kit's delay cells for hold repair and
the SRAM clocks planned in the tree (*nrutx implementation notes*, Hold
margin, Delay cells, Scan order and SRAM clocks). Its figures come from run
r16 (runs/r16_release_1_3.rst, commit 1810078), one ``make signoff
SIGNOFF_ARGS=--record`` from a clean clone that gives **SIGNOFF PASS** (28
checks, the goals on cell area and power among them) with every own script
passing. Hold cells fell from 6,771 to 1,293 (1 of them on a scan path),
cell area from 7,621.0 to 7,239.8 um2 and power from 119.30 to 119.00 mW.
The LEF and pin orders are byte for byte release 1.2's, so release 1.3
drops in for it; the Liberty views are release 1.3's.

.. list-table:: Release 1.3 against release 1.2 (runs r16 and r13)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Hold cells (own bound 3,000), on strings to a scan input (bound 1,000)
     - 6,771, 3,773
     - 1,293, 1
   * - Placed cells, cell area (goal 7,350 um2)
     - 53,578, 7,621.0 um2
     - 47,837, 7,239.8 um2
   * - Power at TT (goal 119.3 mW), static IR drop
     - 119.30 mW, 1.45%
     - 119.00 mW, 1.45%
   * - Setup at SS, FULL
     - +69.8 ps
     - +56.1 ps (the clock switch's half-cycle path from select_eco)
   * - Hold at FF, every mode; at SS
     - +13.7 ps; +37.4 ps
     - +3.2 ps; +15.6 ps (the repair now aims 3 ps above the limit)
   * - Skew over registers and SRAM clock pins, SS / FF
     - 58.4 / 52.6 ps
     - 68.2 / 51.3 ps (eleven SRAMs clocked after every register)
   * - Insertion from clk_pll at SS, to clk_cfg's registers
     - 342.7 ps, 307.1 ps
     - 331.9 ps, 311.4 ps
   * - Clock slew at TT, SLVT share
     - 53.6 ps, 2.6%
     - 49.2 ps, 3.1%

Every signoff figure of releases 1.2 and 1.3 is in runs/r16/figures_release_1_2_vs_1_3.rst.

Release 1.2
===========

**Release 1.2** is release 1.1's routed database with the functional ECO
``push_refusal``: a write to GRANT_PUSH is refused with SLVERR when the
set-up holds a reserved candidate start symbol (14 or 15) or slot number (20
to 31), and FLAGS bit 4 (PUSH_REFUSED, W1C) records every refused push
(*nrutx interface*, Registers, and *nrutx specification*, Grant push and
its refusal). The ECO was retired with release 1.3, whose RTL holds the
change, so the ECO's files (eco/push_refusal) and its configuration
(signoff/nrutx_push_refusal.toml) are found at commit c9c71f3. The RTL,
bench and test changes are patches that make applies to a copy under
build/eco/; the frozen RTL and the base flow stay as they were, so make
still rebuilds release 1.1. The ECO takes the changed registers' fan-in
cones from the resynthesized patched RTL into release 1.1's final database,
places them with every old cell locked, adds hold buffers, stitches the new
flop into scan chain 2 and routes the touched nets. Its figures come from
run r13 (runs/r13_push_refusal.rst, commit c9c71f3), one ``make signoff
SIGNOFF_ARGS=--record`` that gives **SIGNOFF PASS** for both
configurations, signoff/nrutx.toml (release 1.1) and
signoff/nrutx_push_refusal.toml (release 1.2), with every own script
passing on both databases. Release 1.2's views are those of commit c9c71f3;
their LEF and pin orders equal release 1.1's.

.. list-table:: Release 1.2 against release 1.1 (runs r13 and r11)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Cells added, removed, moved by the ECO; nets rerouted
     - none
     - 82, 22, 0; 211 (goals 90, 54, 0, 245)
   * - Setup at SS, FULL (worst path: core reset to grant_amp)
     - +67.2 ps
     - +69.8 ps
   * - Paths through the ECO's cells at SS, FULL (setup, hold)
     - none
     - +216.8 ps, +61.7 ps
   * - Hold at FF, every mode
     - +13.7 ps
     - +13.7 ps
   * - Clock slew at TT, skew SS / FF, insertion FULL / ECO at SS
     - 53.6 ps, 58.4 / 52.6 ps, 342.7 / 340.4 ps
     - the same
   * - Insertion to clk_cfg's registers at SS, FULL / ECO
     - 305.7 / 303.4 ps
     - 307.1 / 304.9 ps (the new flop on leaf clknet_leaf_0_clk_cfg)
   * - Power (TT workload), static IR drop
     - 119.30 mW, 1.45%
     - 119.30 mW, 1.45%
   * - Cells, cell area, utilization over the L
     - 53,518, 7,616 um2, 55.2%
     - 53,578, 7,621 um2, 55.2%
   * - Scan flops (chain 2)
     - 7,915 (990)
     - 7,916 (991)
   * - Bench, coverage, mutants (patched bench on the patched RTL)
     - 12 runs, 99.2% / 98.9%, 30 of 30 and 20 of 20
     - 12 runs, 99.2% / 98.9%, 30 of 30 and 20 of 20

The table of release 1.2 against release 1.1 is kept as run r13 gave it.
runs/signoff.csv no longer holds the push refusal configuration's rows. The
runs table says where r13's figures are kept.

Releases 1.1 and 1.0
====================

**Release 1.1** is the RTL, flow and views of commit 125200d, and its
figures come from run r11, ``make signoff SIGNOFF_ARGS=--record`` at 8
threads (runs/r11_signed_off.rst). signoff's verdict is **SIGNOFF PASS**:
28 checks pass, among them bench, coverage, mutants, gatesim, rtl,
equivalence, crossings, slack in FULL, ECO and SHIFT at SS, TT and FF,
clocks, electrical, DRC, LVS, routing, IR drop, power and the rebuilt
views; lock, frozen, antenna, levels, faults and record were not applicable
(lock because the run's clone had no locked limits beside it; in the
checkout the lock check passes, and CI runs it). Every project script
passes on the same run, and signoff/pending was empty. runs/signoff.csv took
the run's rows. Run r12, the same ``make signoff`` from a fresh clone of
commit abf0c46 with an empty build/, gave SIGNOFF PASS in 67 minutes with
the same figures, runs/signoff.csv byte for byte
(runs/r12_clean_checkout.rst). Release 1.0 (run r10, commit 0def729) was
not signed off: its clock slew at TT missed on one clk_cfg leaf, which
r11's leaf split at the tree stage closed.

RTL freeze and outline
======================

**RTL freeze.** The RTL is frozen at commit 26076ec, its last change. From
here on an RTL change needs a reason from a report, a review or a failing
test, written in its commit message. Release 1.2's push refusal is the one
change since, in rtl/ from commit 8f73c77.

**Outline.** Fixed with the RTL (run r03): a bounding box of 244.600 x
195.680 um (1.25:1, 47,863 um2) with a northeast notch of 85.610 x 78.272
um (35% by 40%), so the block's L covers 41,162 um2. The synthesized area
(7,123 um2 of cells at scan size and 15,098 um2 of macros) fills the L to
54.0%, the specification's 54%.
