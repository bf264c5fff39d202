Own checks on the routed database
=================================

The mode switch, reset and scan checks ran on the databases of run r07,
under build/flow/results/asap7/nrutx/: first the clock tree database (4_cts.odb, parasitics
estimated from placement), then the routed one (6_final.odb, 6_final.v and
6_final.spef), which is what make signoff gives them. The scripts are those
of commit 3d70396.

Mode switch
-----------

A whole synthesized netlist in Icarus had covered under 10 us of the 190 us
sequence in 15 minutes. On the clock tree database a zero-delay run of
the whole netlist reached only the first grant push (2.5 us) in 5 minutes, so the
sample count on the whole netlist does not fit a check run. The check now
simulates the netlist's clock unit instead:

- the 56 cells named ``u_clocks.*`` and the 151 cells (152 when routed)
  in the fan-in of their inputs (the clock tree buffers to their clock pins, the port
  buffers and the glue logic), as written by OpenROAD from the database;
- the rest of the block in RTL, clocked from the clock pin of
  ``core_rst_reg`` (clk_core), of the clk_cfg reset synchronizer and of the
  DFE reset synchronizer, so it sees the tree delay of the unit's own flops;
- three registers outside the unit that its logic reads
  (``u_txctl.abort_state[1:0]`` and ``u_txctl.u_startsel.tx_active``), taken
  from the RTL 40 ps after the edge;
- cell and wire delays at SS or FF written by OpenROAD (``write_sdf``) from
  the SPEF, or from placement where no SPEF exists, at 1 ps precision.

The kit's fakeram models write by OR-ing into the old word, so the
project's own SRAM models are used in every run. The SI pins of the
unit's scan flops are tied low, because scan_en is low throughout.

.. list-table::
   :header-rows: 1

   * - Run
     - Shortest clk_core phase, bypass output
     - At core_rst_reg's clock pin
     - Samples
     - Time
   * - RTL
     - 500 ps high, 500 ps low
     - same net
     - 7,212 of 7,212
     - 1.1 min
   * - clock tree database, SS
     - 507 ps high, 492 ps low
     - 530 ps high, 469 ps low
     - 7,212 of 7,212
     - 1.5 min
   * - clock tree database, FF
     - 502 ps high, 497 ps low
     - 515 ps high, 484 ps low
     - 7,212 of 7,212
     - 1.4 min
   * - routed database with its SPEF, SS
     - 508 ps high, 491 ps low
     - 524 ps high, 475 ps low
     - 7,212 of 7,212
     - 1.6 min
   * - routed database with its SPEF, FF
     - 502 ps high, 497 ps low
     - 507 ps high, 492 ps low
     - 7,212 of 7,212
     - 1.6 min

No sample was lost or repeated in any run, and no strobe gap was seen.

Both push orders give the same figures. The shortest phase lies in steady
FULL operation (near 32.8 us), where the AO22 cells' rise and fall delays
narrow clk_pll's low phase, so no switch gave a shorter one. The tree's
rise and fall delays differ, so at SS the low phase at the registers is 16
to 23 ps shorter than at the bypass output. That figure is reported but not
held to the 450 ps limit, because it covers one leaf of the tree only.

The check's test gives the clk_pll enable flop a 700 ps clock-to-output in
the SDF. On both databases clk_core then keeps a 93 ps high phase after
the restart, the unit's flops go unknown, and the check fails.

Reset and scan
--------------

- The four-state reset check on the whole netlist, without delays, passes
  in FULL and ECO on both databases, in 30 s on the clock tree netlist and
  42 s on 6_final.v. In a stitched netlist ``scan_out`` is driven by the
  last data register of each chain, which no reset clears (the first
  netlist run failed on it), so that port is not checked on a netlist. The
  check's test floats the input of pusch_ready's output buffer, which
  fails.
- The scan shift passes on all eight chains of both databases (990 or 991
  flops, and two lockup latches on each of chains 2 and 5) and agrees with
  the flow's chain list, in 1.6 min on 4_cts.odb and 1.8 min on
  6_final.odb.

Not run
-------

The reset and scan checks ran without delays. In the mode switch check
the rest of the block is RTL, because a zero-delay run of the whole
netlist is far too slow for the 190 us sequence.
