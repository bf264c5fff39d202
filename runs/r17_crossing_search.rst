r17: release 1.3's database, the lost crossing and the hold gap
================================================================

While core_rst holds after rst_n, u_clocks.select_eco loads u_clocks.sr_enable,
which is clocked on the falling edge of clk_sr. In FULL clk_core follows
clk_pll, so this path crosses from clk_sr into clk_core. signoff's crossing
search reported it for release 1.2 (run r13) and not for release 1.3 (run
r16), and its entry was removed from the sign-off configuration in r15. We
compared the two runs' crossing tables and netlists, and found that the
netlist logic is the same in both. The change is in how signoff holds the
case analysis of the clock switch, together with one slew buffer that
release 1.3's layout no longer has.

What was run
------------

* The rows of both runs' crossings.tsv that name sr_enable, select_eco or
  pll_stage0, and the crossings items of both report.json files.
* Fan-in and fan-out traces of the clock unit's registers in both final
  netlists (OpenSTA with the kit's SS Liberty and the fakeram views), and a
  timing session per mode on each database with its SPEF and the mode's SDC.
* ``signoff run signoff/nrutx.toml --only crossings`` on three scratch copies
  of release 1.3's database: unchanged, with one BUFx2 inserted in front of
  the switch cell's B2 pin, and with one in front of both A2 and B2. Nothing
  else was changed in the copies.
* ``scripts/check_sr_select.tcl`` on both releases' databases and on two
  faulted copies of release 1.3's.

The rows
--------

r13 (release 1.1's and release 1.2's tables are equal) has these FULL rows:

.. code-block:: text

   FULL  u_clocks.sr_enable  clk_sr  u_clocks.pll_stage0             clk_pll  other/u_clocks.select_eco
   FULL  u_clocks.sr_enable  clk_sr  u_clocks.select_eco             clk_pll  other/u_clocks.sr_enable
   FULL  u_clocks.sr_enable  clk_sr  u_clocks.u_sr_run_sync.stage0  clk_pll  synchroniser/u_clocks.pll_enable

r16 keeps the first and loses the other two. These are the only rows that
differ between the runs (1,386 against 1,384). The ECO rows into pll_stage0
(from select_eco, sr_enable, sr_started, restart_go and others) are equal in
both runs. In ECO, sr_enable into select_eco is no crossing, since clk_core
then follows clk_sr. signoff does not search SHIFT. The second lost row was
a synchronizer, so r16's report shows ``synchroniser/u_clocks.pll_enable: 0
crossings`` (r13: 1). It still passed, because its names matched in the
SHIFT view, which signoff builds but does not search. The run synchronizers'
structure was therefore checked in no mode of r16.

The netlists
------------

Both releases have the same logic between the registers, and both
time the path.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2 (r13)
     - Release 1.3 (r16)
   * - sr_enable Q to select_eco D
     - QN, INVx1 _45009_, AO21x1 _82846_/A1
     - QN, INVx1 _44668_, AO21x1 _82172_/A1
   * - core_rst into the AO21
     - core_rst_reg QN, four buffers, INVx6 _60047_ on A2
     - core_rst_reg QN, two buffers, INVx8 _50112_, BUFx2 on A2
   * - sr_enable clock pin
     - INVx1 _84039__6763 from the clk_sr input buffer
     - INVx1 _83357__6799 from the clk_sr input buffer
   * - select_eco clock pin
     - clknet_leaf_188_clk_core_regs
     - clknet_leaf_190_clk_core_regs
   * - select_eco SE and SI
     - scan_en, u_txctl.abort_state[1]
     - scan_en, u_clocks.target_eco
   * - switch pin B2
     - net12917, behind load_slew12920 and wire12919 (BUFx3)
     - u_clocks.sr_enable itself
   * - FULL setup slack, 1 ns maximum delay
     - 793.8 ps
     - 748.8 ps
   * - FULL rows into select_eco and u_sr_run_sync.stage0
     - 2
     - 0

The AO21's B input is the switch controller's load term (OA211, from
select_eco, state, guard, target_eco and core_rst), so in both netlists
select_eco's D is core_rst & sr_enable, or the controller's term. The two
BUFx3 of release 1.2 were inserted by the slew repair after global route of
release 1.1's database, which the push refusal ECO kept:

.. code-block:: text

   r13 5_1_grt:  [INFO RSZ-0038] Inserted 4 buffers in 3 nets.
   r16 5_1_grt:  [INFO RSZ-0038] Inserted 87 buffers in 37 nets.

In release 1.3 the net has an HPWL of 78.1 um and was not repaired.
pll_enable drives A2 directly in both releases.

Cause
-----

The FULL and ECO constraints hold the switch at its enable pins:

.. code-block:: tcl

   set_case_analysis 1 [get_pins u_clocks.u_switch.u_cell/A2]
   set_case_analysis 0 [get_pins u_clocks.u_switch.u_cell/B2]

OpenSTA applies the value to that pin alone. In release 1.3's FULL session,
B2 is 0 while _82172_/A1 and u_sr_run_sync.stage0/D stay unknown and keep
their paths. signoff's crossing search instead takes the value as that of
the pin's whole net, and a held net has no fan-in. In release 1.2 the held
net was net12917, which fed B2 alone. In release 1.3 it is u_clocks.sr_enable,
so in FULL the search sees no path from the register to any reader of that
net. sr_enable into pll_stage0 survives because pll_stage0's gates read the
register's QN net, ahead of the inverter.

The scratch runs confirm this. The unchanged copy gives r16's table byte
for byte (695 crossings). With one buffer in front of B2 the two rows return,
and the missing entry shows:

.. code-block:: text

   fail unlisted/FULL: 1 crossings with no [[crossing]] entry: u_clocks.sr_enable (clk_sr) to u_clocks.select_eco (clk_pll).
   pass synchroniser/u_clocks.pll_enable: 1 crossings

With buffers in front of both A2 and B2 the search finds nine more rows than
r16 (700 crossings and the unlisted one). Seven of them were hidden in r13
too, because pll_enable holds A2 directly in both releases:

.. list-table::
   :header-rows: 1

   * - Mode
     - From
     - To
     - Hidden in r13
   * - FULL
     - u_clocks.sr_enable
     - u_clocks.select_eco, u_clocks.u_sr_run_sync.stage0
     - no
   * - FULL
     - u_clocks.pll_enable, pll_started, restart_eco, restart_go, select_eco
     - u_clocks.sr_stage0
     - yes
   * - ECO
     - u_clocks.pll_enable
     - u_clocks.sr_stage0, u_clocks.u_pll_run_sync.stage0
     - yes

In FULL, pll_enable held at 1 makes sr_stage0's D a constant 0 to the
search, so nothing crosses into sr_stage0 there. The entry for select_eco's
crossings into the enable stages still matches, through the ECO rows.

The crossing is real and the netlist did not change. signoff misses it
because of the way it holds the case analysis, and a later layout that
buffers B2 again would bring back the row without its entry. The timing
side is unaffected: the path keeps its 1 ns bound in FULL and SHIFT and its
clock in ECO.

Own check
---------

``scripts/check_sr_select.tcl`` stands in for the lost crossings. It opens
one session per mode (FULL, ECO, SHIFT) on the final database with its SPEF
and the mode's SDC at SS, and checks:

* that B2 and A2 are driven by sr_enable and pll_enable through buffers and
  inverters alone, that each run synchronizer's first stage takes its enable
  the same way and feeds its second stage and nothing else, and that both
  stages are on clk_core (in the FULL session)
* that sr_enable into select_eco and the run synchronizers' first stages are
  launched on the falling edge of their source and captured on clk_core,
  with the 1 ns maximum delay where the source is foreign to clk_core
  (FULL and SHIFT for clk_sr, ECO and SHIFT for clk_pll) and setup and hold
  on the clock in ECO, every slack at least 0
* that with core_rst_reg's output held at core_rst low, sr_enable has no
  path into select_eco and still has one into u_sr_run_sync.stage0

It is run as
``NRUTX_DB=build/flow/results/asap7/nrutx/eco/6_final.odb openroad -no_init -no_splash -exit scripts/check_sr_select.tcl``
(2 threads per session unless NRUTX_THREADS says otherwise). It takes about
three and a half minutes for the three modes. It runs among the own checks
of the final database (``make check-sr-select``), and signoff/pending
carries a 'tool:' row for the crossings that the search does not see.

.. list-table::
   :header-rows: 1

   * - Database
     - Result
   * - release 1.3 (r16)
     - PASS in FULL, ECO and SHIFT. select_eco path 748.8 ps (FULL, SHIFT), 886.9 and 952.6 ps setup and hold (ECO)
   * - release 1.2 (r13)
     - PASS in FULL, ECO and SHIFT. select_eco path 793.8 ps (FULL, SHIFT), 955.7 and 891.5 ps (ECO)
   * - release 1.3, _82172_/A2 tied high
     - FAIL in every mode: ``a path with core_rst low``
   * - release 1.3, _82172_/A1 moved to u_sr_run_sync.stage0's output
     - FAIL: ``u_clocks.u_sr_run_sync.stage0$_DFF_P_ feeds _82172_/A1 u_clocks.u_sr_run_sync.stage1$_DFF_P_/D``, and no path from sr_enable into select_eco in every mode
   * - release 1.3 without its SPEF
     - FAIL in every mode: cannot read the SPEF

The sign-off configuration keeps no entry for sr_enable into select_eco,
because signoff fails an entry that matches nothing while B2 sits on the
enable's net.

Hold gap on release 1.3's database
----------------------------------

The flow's hold margin rests on the largest gap between the flow's hold
slack and signoff's on one database. The tree changes in release 1.4, so the
gap was measured again on release 1.3's final database from r16, with
scripts/hold_gap.tcl through ORFS at 2 threads (56 s) and scripts/hold_gap.py
against r16's signoff timing, with the DFE side's registers and the
synchronizer first stages listed apart as before
(runs/r17/hold_gap_release_1_3.txt).

.. code-block:: text

   mode   corner flow      ends      max      p99   median      min
   FULL   FF     fast     12329     3.08     1.57     0.00   -31.46
   FULL   SS     slow      1360     0.88     0.01     0.00    -0.98
   largest gap (flow slack minus signoff slack): 3.08 ps

ECO and SHIFT give the same figures. The gap grew from release 1.2's 2.69 ps
to 3.08 ps, above the 3 ps margin of release 1.3. Only two endpoints of the
IFFT's complex multiplier exceed 3 ps, each with about 30 ps of signoff
slack. A separate count with hold_gap.py's readers, whose output is not
committed, gave at most 1.58 ps below 20 ps of signoff slack, so release
1.3 is not at risk. Release 1.4 repairs hold with a 4 ps margin, the next whole
picosecond above 3.08 ps.

What went unchecked
-------------------

* The check times at SS only. ECO hold at FF rests on signoff's slack check.
* The reason's claim that neither enable changes again until core_rst has
  fallen and a mode switch starts is behaviour, left to the mode switch
  check and the bench.
* A flow step that buffers A2 and B2, so that the search sees all nine rows,
  was not tried on a real build. The scratch copies only had a buffer added
  at the switch cell's place, with no legalization or routing.
* The seven rows hidden in both releases are of the scheme other, except
  pll_enable into u_pll_run_sync.stage0, whose structure the check now covers.
