r15: hold repair planned around the clock tree
===============================================

Run r15 is the first build of release 1.2's RTL from source with the hold
repair changed at each cause that run r14 found on release 1.2's database.
It ran ``make views`` at 8 threads in the working checkout, from synthesis
(flow inputs of commit c2cef2c), then the own checks and a whole signoff run
on its database at commit 5302dce. It decided the flow of release 1.3.

What changed
------------

* The hold margin is 3 ps instead of 15 ps. On release 1.2's final
  database the flow's hold slack exceeded signoff's by at most 2.69 ps at
  any endpoint within 40 ps of failing, in every mode at both corners
  (runs/r15/hold_gap_release_1_2.txt, scripts/hold_gap.tcl and
  hold_gap.py). doc/implementation.rst derives the figure.
* The scan chains are walked again on the tree (flow/backend/scan_order.tcl):
  hops on one leaf went from 4,701 to 7,612 and hops between leaves from
  3,207 to 296, with every chain's flops, ends and lockup latches kept.
  25 buffers that placement had put on scan nets drove nothing afterwards
  and were removed.
* The tree stage repairs setup, then hold with the HB delay cells allowed.
  The repair took HB4xp67 for nearly every hold cell.
* Each SRAM's own leaf buffer is driven from the nearby tree net that
  brings its clock nearest to the earliest register plus 5 ps. Of the
  eight nets tried for each SRAM, the two slot 0 macros of the candidate
  store reached 310.2 and 321.4 ps against a 309.8 ps target, and the
  others stayed on leaf nets at 359 to 387 ps, because no earlier net runs
  near them. This part of the plan gained little.
* Synthesis cuts the checkout path out of the function names
  (flow/synth_names.tcl), 2,318 of them.

Tree stage and global route
---------------------------

.. list-table:: Hold cells and figures at each stage, release 1.2 (run r13) and r15
   :header-rows: 1

   * - Stage
     - r13 hold buffers
     - r15 hold buffers
     - r13 cell area
     - r15 cell area
     - r15 setup WNS, slow
   * - tree (after repair)
     - 6,135
     - 1,130
     - 7,559.8 um2
     - 7,212.2 um2
     - -2.9 ps
   * - global route
     - 6,400
     - 1,173
     - 7,580.0 um2
     - 7,229.2 um2
     - -10.8 ps
   * - final (release 1.2 after the push refusal ECO)
     - 6,706
     - 1,204
     - 7,621.0 um2
     - 7,236.3 um2
     - +34.2 ps

The figures are the flow's own report lines (runs/r15/stage_lines.txt),
which count the cells named hold<N>. The closure stage's SHIFT delay buffers
(42 in r15) come on top of them in the class table below.
The -10.8 ps at global route is the flow's SDC timing scan_en into the
clk_cfg gate's test enable at the core period, which no mode of signoff
times that way; the closure stage's repair cleared it. The global route
had no overflow, and the detailed router left 0 violations after the
closure stage.

Hold cells by class
-------------------

runs/r15/hold_cells_final.txt holds scripts/report_hold_cells.tcl on the
final database::

   class         cells   area um2  masters
   scan SI           1       0.10  HB4xp67_ASAP7_75t_R 1
   hold chain      116      10.76  BUFx2_ASAP7_75t_L 29, BUFx2_ASAP7_75t_R 8, HB4xp67_ASAP7_75t_R 79
   SRAM input      155      14.65  BUFx2_ASAP7_75t_R 40, HB4xp67_ASAP7_75t_R 115
   logic           974      98.01  BUFx2_ASAP7_75t_L 13, BUFx2_ASAP7_75t_R 35, HB4xp67_ASAP7_75t_R 926
   total          1246     123.52

Against release 1.2's 6,771 cells (3,427 scan SI, 1,312 hold chain, 422
SRAM input, 1,610 logic, 502.8 um2, run r14), the scan class is gone,
because a hop on one leaf meets hold without padding once the margin is
measured and the hops between leaves go to earlier clocks. The logic class
fell by 40% and now takes one HB4xp67 where release 1.2 strung BUFx2.

Signoff on r15's database
-------------------------

Every own script passed (hold cells 1,246 against 3,000, 1 on strings to a
scan input against 1,000; skew 68.2 ps at SS against 80; insertion 331.9
ps from clk_pll; scan shift on all 8 chains; reset and mode switch on the
routed netlist). signoff failed three checks:

* slack: ``hold/SHIFT/SS: -0.000664 ns, u_txfifo.entry[0][24]$_DFFE_PP_/QN
  to u_txfifo.u_dfeout.q_reg[8]$_SDFF_PP0_/D``. The DFE side takes the FIFO
  words from clk_core registers over a crossing that the flow bounds without
  a hold relation, while SHIFT times it on clk_scan. hold_gap.py had listed
  these endpoints apart for that reason, and the closure stage's SHIFT hold
  step judged only the synchronizer first stages. It now judges the DFE
  side's registers too (commit 808ff29).
* crossings: the entry for u_clocks.sr_enable into u_clocks.select_eco
  matched nothing. The path is still in the netlist and timed (setup 0.749
  ns at FULL SS), but signoff's crossing search no longer reports it as a
  crossing. Why the search changed between release 1.2's netlist and this
  one was not found. The entry was removed.
* rebuilt: the committed Liberty views were release 1.2's. They are built
  again for release 1.3.

Skew grew from 58.4 to 68.2 ps at SS. The tree is a new one on a new
placement, and which sinks set the spread was not traced.
