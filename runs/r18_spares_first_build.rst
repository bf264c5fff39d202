r18: first build of release 1.4
===============================

Run r18 built release 1.2's RTL with the spare clusters of release 1.4 and
the SRAM clocks taken from the leaf level, each SRAM buffer beside one of
the leaf buffers nearest its clock pin and driven from that leaf buffer's
input net. It ran ``make route`` and then ``make views`` at 8 threads in the
working checkout, from synthesis (flow inputs of commits efd65d0 and
9f37051), in 68 minutes. The own checks ran on the final database, and
signoff ran its netlist, layout and timing checks on a copy of it in three
partial runs. It decided the tie net names and the place of the SRAM clock
buffers.

What changed
------------

* flow/spares.tcl places 76 clusters of 16 cells (1,216 cells, 148.5 um2)
  as fixed cells after the power grid: 45 on the 20 um lattice and 31 more
  where a row was farther than 21 um from a cluster.
* Each SRAM buffer stands beside a leaf buffer and takes its input net,
  aimed at the tenth percentile of the register arrivals.
* The hold margin is 4 ps, above the 3.08 ps gap of release 1.3's database
  (run r17).

Stages
------

.. list-table:: Flow figures at each stage, release 1.3 (r16) and r18
   :header-rows: 1

   * - Stage
     - r16
     - r18
   * - tree, setup WNS at SS (flow)
     - -2.9 ps
     - +22.6 ps
   * - tree, hold WNS at FF (flow)
     - +3.0 ps
     - -4.5 ps (2 endpoints)
   * - tree, hold cells
     - 1,130
     - 899
   * - global route, overflow
     - 0
     - 0
   * - global route, setup WNS at SS (flow)
     - -10.8 ps
     - -2.8 ps
   * - global route, hold WNS at FF (flow)
     - not recorded
     - +4.0 ps
   * - detailed route, violations
     - 0
     - 0
   * - closure stage, SHIFT delay buffers
     - 89
     - 88

Both global-route misses are the flow SDC's scan_en into the clk_cfg gate at
the core period, which no sign-off mode times. The tree's estimate put the
registers at 330.3 to 387.2 ps and the SRAM clocks at 339.5 to 385.7 ps.

Figures on the final database
-----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (r16)
     - r18
   * - own skew, FULL SS / FF
     - 68.2 / 51.3 ps
     - 47.8 / 45.5 ps
   * - registers, FULL SS
     - 263.7 to 302.2 ps
     - 288.6 to 323.1 ps
   * - SRAM clock pins, FULL SS
     - 314.4 to 331.9 ps
     - 296.8 to 336.4 ps
   * - insertion from clk_pll
     - 331.9 ps
     - 336.4 ps
   * - hold cells (SRAM input)
     - 1,293 (155)
     - 1,139 (8)
   * - setup, FULL SS (signoff)
     - +56.1 ps
     - +49.2 ps
   * - hold, FF (signoff)
     - +3.2 ps
     - +2.7 ps
   * - power
     - 119.00 mW
     - 118.99 mW
   * - cell area (report_physical)
     - 7,240 um2
     - 7,369 um2

report_physical failed the new SRAM rule in FULL and ECO at both corners
(runs/r18/report_physical.txt):

.. code-block:: text

   FULL slow: clk_core skew 47.8 ps over 7632 registers and 13 SRAM clock pins (limit 60 ps) PASS
   FULL slow: SRAM clock pins 296.8 to 336.4 ps, inside the clk_core registers' 288.6 to 323.1 ps FAIL

An SS session on the final database with its SPEF and the FULL constraints
(derates on) gave each SRAM's clock arrival. Nine SRAMs came at 311.6 to
325.0 ps. The other four have no leaf buffer within 44 um of their pin, so
their buffers stood 44 to 57 um from the pin: the IFFT banks b0 and b1 at
349.2 and 347.1 ps, and the candidate store's slot 2 pair at 353.2 ps (hi)
and 332.2 ps (lo). Their long wire runs into the SRAM's clock pin, about
25 fF, which the tree's estimate undervalued. The next run puts each SRAM
buffer beside its clock pin, still driven from a leaf buffer's input net,
so that the long wire loads only the buffer's input.

Signoff on the spares
---------------------

signoff's netlist reader stopped on the first spare cluster:

.. code-block:: text

   ERROR: Cannot add cell `\spare_00_tiehi' because a signal with the same
   name was already created

flow/spares.tcl had named each tie net after its tie cell. The nets are now
spare_NN_high and spare_NN_low (commit 7a401b0). On a copy of r18's database
with the 152 tie nets renamed so, signoff ran structure, crossings, equiv
and rtl (all PASS), and electrical, parasitics, slack (63 of 63), power,
IR, clocks, constrained, sdc and exceptions (all PASS). placement, grid,
macros, design, size and LVS passed on the database before the rename. The
spare cells needed no entry under any check. The routing check and the
timing checks of the first partial run were stopped with the flow
(``openroad exited with -15``), and DRC was not run on r18.

What went unchecked
-------------------

* No whole signoff run on r18, and no rebuilt check of its views.
* The spare report passed on r18's placed and final databases, with the
  tie nets under their old names (2.01% of the cell area, every cell within
  22.0 um of each kind).
