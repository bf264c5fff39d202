Own checks on the clock tree database
=====================================

We ran the mode switch, reset and scan checks on the flow's clock tree
database of commit 21ce3d4 (4_cts.odb), with the scripts of commit a90e965.
The routed database did not exist yet, so none of these figures uses
extracted parasitics.

Mode switch
-----------

A whole synthesized netlist in Icarus had covered under 10 us of the 190 us
sequence in 15 minutes. On this database a zero-delay run of the whole
netlist reached only the first grant push (2.5 us) in 5 minutes, so the
sample count on the whole netlist does not fit a check run. The check now
simulates the netlist's clock unit instead:

- the 56 cells named ``u_clocks.*`` and the 151 cells in the fan-in of
  their inputs (the clock tree buffers to their clock pins, the port
  buffers and the glue logic), as written by OpenROAD from the database;
- the rest of the block in RTL, clocked from the clock pin of
  ``core_rst_reg`` (clk_core), of the clk_cfg reset synchronizer and of the
  DFE reset synchronizer, so it sees the tree delay of the unit's own flops;
- three registers outside the unit that its logic reads
  (``u_txctl.abort_state[1:0]`` and ``u_txctl.u_startsel.tx_active``), taken
  from the RTL 40 ps after the edge;
- cell and wire delays at SS written by OpenROAD (``write_sdf``) with
  parasitics estimated from placement, at 1 ps precision.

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
     - 7,212 of 7,212, none lost or repeated
     - 1.1 min
   * - clock unit, SS delays
     - 507 ps high, 492 ps low
     - 530 ps high, 469 ps low
     - 7,212 of 7,212, none lost or repeated
     - 1.5 min
   * - clock unit, FF delays
     - 502 ps high, 497 ps low
     - 515 ps high, 484 ps low
     - 7,212 of 7,212, none lost or repeated
     - 1.4 min

Both push orders give the same figures. The shortest phase lies in steady
FULL operation (at 32.8 us), where the AO22 cells' rise and fall delays
narrow clk_pll's low phase, so no switch gave a shorter one. The tree's rise and fall delays
differ by about 30 ps at SS, so the low phase at the registers is 31 ps
shorter than at the bypass output. That figure is reported but not held to
the 450 ps limit, because it covers one leaf of the tree only.

The check's test gives the clk_pll enable flop a 700 ps clock-to-output in
the SDF. clk_core then keeps a 93 ps high phase after the restart, the
unit's flops go unknown, and the check fails.

Reset and scan
--------------

- The four-state reset check on the whole netlist, without delays, passes
  in FULL and ECO in 30 s. In a stitched netlist ``scan_out`` is driven by
  the last data register of each chain, which no reset clears (its first
  run failed on it), so that port is not checked on a netlist.
- The scan shift passes on all eight chains (990 or 991 flops, and two lockup
  latches on each of chains 2 and 5) and agrees with the flow's chain list, in
  1.6 min.

Not run
-------

The checks have not run on 6_final.odb with its SPEF, which is what make
signoff gives them. The reset and scan checks ran without delays.
