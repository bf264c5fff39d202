r19: SRAM buffers beside their clock pins
=========================================

Run r19 is r18 with the two fixes that r18 called for: the spare tie nets
are named spare_NN_high and spare_NN_low, and each SRAM's clock buffer
stands beside its clock pin, still driven from the input net of one of the
eight leaf buffers nearest the pin. It ran ``make route`` and ``make views``
at 8 threads in the working checkout (flow inputs of commit c9c581c), from
the floorplan's power grid stage, in 61 minutes. The own checks and a whole
signoff run read its final database. It decided the flow of release 1.4,
whose views were committed from it (3fc782e).

Stages
------

.. list-table:: Flow figures at each stage, r18 and r19
   :header-rows: 1

   * - Stage
     - r18
     - r19
   * - tree, setup WNS at SS (flow)
     - +22.6 ps
     - +22.6 ps
   * - tree, hold WNS at FF (flow)
     - -4.5 ps
     - -1.2 ps
   * - tree, hold cells
     - 899
     - 738
   * - global route, overflow
     - 0
     - 0
   * - global route, setup / hold WNS (flow)
     - -2.8 / +4.0 ps
     - +2.0 / +4.1 ps
   * - global route, hold cells
     - 979
     - 793
   * - detailed route, violations
     - 0
     - 0
   * - closure stage, SHIFT delay buffers
     - 88
     - 90

The tree's estimate gave the SRAM clocks 340.4 to 369.7 ps against the
registers' 331.3 to 387.2 ps, for a target of 338.8 ps (the tenth
percentile).

SRAM clocks once routed
-----------------------

SRAM clock arrival in an SS session on the final database with its SPEF
and the FULL constraints, derates on:

.. list-table::
   :header-rows: 1

   * - SRAM
     - r18
     - r19
   * - IFFT bank a0, a1
     - 324.7, 325.0 ps
     - 320.1, 319.9 ps
   * - IFFT bank b0, b1
     - 349.2, 347.1 ps
     - 329.3, 328.7 ps
   * - twiddle rom0, rom1, rom2
     - 319.1, 311.6, 318.0 ps
     - 314.4, 311.3, 314.2 ps
   * - candidate store slot 0 hi, lo
     - 322.4, 322.8 ps
     - 320.0, 321.6 ps
   * - candidate store slot 1 hi, lo
     - 321.2, 319.5 ps
     - 323.6, 315.7 ps
   * - candidate store slot 2 hi, lo
     - 353.2, 332.2 ps
     - 326.8, 327.4 ps

With the long wire ahead of the buffer, the four far SRAMs gained 5 to 26
ps. report_physical now passes in FULL and ECO at both corners
(runs/r19/report_physical.txt):

.. code-block:: text

   FULL slow: clk_core skew 38.1 ps over 7632 registers and 13 SRAM clock pins (limit 60 ps) PASS
   FULL slow: SRAM clock pins 296.5 to 313.6 ps, inside the clk_core registers' 287.7 to 325.8 ps PASS
   FULL slow: insertion from clk_pll to clk_core's sinks 287.7 to 325.8 ps (limit 350 ps) PASS
   FULL slow: insertion from clk_pll to clk_cfg's 244 registers 297.1 to 312.1 ps (limit 420 ps) PASS
   FULL fast: SRAM clock pins 190.4 to 204.7 ps, inside the clk_core registers' 184.7 to 220.7 ps PASS

The SRAM clocks now sit in the early half of the registers' span, and the
skew measure, registers and SRAMs together, fell from 68.2 ps (release 1.3)
to 38.1 ps at SS. Hold cells fell to 977, 6 of them at SRAM inputs
(release 1.3: 1,293 and 155, runs/r19/hold_cells.txt).

Spares
------

report_spares passes on the final database (runs/r19/report_spares.txt):
76 clusters, 1,216 cells, 148.5 um2 or 2.02% of the 7,354 um2 of standard
cells, every placed standard cell within 22.0 um of a spare of each kind.
Every spare is still FIRM where flow/spares.tcl put it, with its inputs on
its own cluster's tie nets and its outputs open, so no repair, buffer
removal or resizing step moved, sized or used one. The floorplan check
passes its nine spare rules on the placed database.

Signoff
-------

A whole signoff run on r19's database (``signoff run signoff/nrutx.toml -j 6``)
passed 28 checks and failed two:

.. code-block:: text

   FAIL  slack        60 of 63 items passed
         fail hold/FULL/FF: -0.003353 ns (at least 0), u_ifft.u_transpose_out.out_word[111]$_SDFF_PN0_/QN to u_ifft.u_bank_a1.u_macro/wd_in[111]; 2 of 17327 endpoints miss
   FAIL  rtl          6 of 7 items passed
         fail random: 1 differences from the RTL in 64 random runs of 20000 cycles: u_txctl.slot_mask[0][1] in cycle 0

The hold miss came from the closure stage. On the database before it, the
flow's session gave that pin +8.09 ps at FF. The stage's repair_timing put
a hold buffer (hold7777) at the transposer flop's output for another load
38 um away, so the flop's output net lost most of its wire. The session
still read that net's parasitics from the SPEF as they were, and saw the
branch into bank a1 at +6.8 ps; once routed and extracted it was 11.4 ps
faster. Locking every cell that the edits left alone did not change it,
which ruled out placement. The closure stage now repairs setup with
repair_timing and hold with a delay cell at each endpoint's own pin
(commit 7728456), which leaves the other loads of a net as routed.

The rtl miss is the one in signoff/pending. The final netlist is proved
equal to the synthesized one, which equals release 1.3's apart from source
paths. The same check with another draw (``--seed 1``) failed on r18's
database, which had passed with the first draw, and passed on release 1.3's.

What went unchecked
-------------------

* The hold gap is measured on the release run's database (run r20).
